# Bump feed points of the top, written by flow/top/pdn.tcl at the floorplan
# The floorplan stage stops when signoff/tanana_xfr.bumps.toml differs from this file.
[power]
sources.VDD = [["M9", 13.000, 17.880], ["M9", 5.000, 17.880], ["M9", 13.000, 67.880], ["M9", 5.000, 67.880], ["M9", 13.000, 117.880], ["M9", 5.000, 117.880], ["M9", 13.000, 167.880], ["M9", 5.000, 167.880], ["M9", 61.000, 17.880], ["M9", 53.000, 17.880], ["M9", 61.000, 67.880], ["M9", 53.000, 67.880], ["M9", 61.000, 117.880], ["M9", 53.000, 117.880], ["M9", 61.000, 167.880], ["M9", 53.000, 167.880], ["M9", 117.000, 17.880], ["M9", 109.000, 17.880], ["M9", 117.000, 67.880], ["M9", 109.000, 67.880], ["M9", 117.000, 117.880], ["M9", 109.000, 117.880], ["M9", 117.000, 167.880], ["M9", 109.000, 167.880], ["M9", 165.000, 17.880], ["M9", 157.000, 17.880], ["M9", 165.000, 67.880], ["M9", 157.000, 67.880], ["M9", 165.000, 117.880], ["M9", 157.000, 117.880], ["M9", 165.000, 167.880], ["M9", 157.000, 167.880], ["M9", 213.000, 17.880], ["M9", 205.000, 17.880], ["M9", 213.000, 67.880], ["M9", 205.000, 67.880], ["M9", 213.000, 117.880], ["M9", 205.000, 117.880], ["M9", 213.000, 167.880], ["M9", 205.000, 167.880], ["M9", 261.000, 17.880], ["M9", 253.000, 17.880], ["M9", 261.000, 67.880], ["M9", 253.000, 67.880], ["M9", 261.000, 117.880], ["M9", 253.000, 117.880], ["M9", 261.000, 167.880], ["M9", 253.000, 167.880], ["M9", 317.000, 17.880], ["M9", 309.000, 17.880], ["M9", 317.000, 67.880], ["M9", 309.000, 67.880], ["M9", 317.000, 117.880], ["M9", 309.000, 117.880], ["M9", 317.000, 167.880], ["M9", 309.000, 167.880], ["M9", 365.000, 17.880], ["M9", 357.000, 17.880], ["M9", 365.000, 67.880], ["M9", 357.000, 67.880], ["M9", 365.000, 117.880], ["M9", 357.000, 117.880], ["M9", 365.000, 167.880], ["M9", 357.000, 167.880]]
sources.VSS = [["M9", 41.000, 42.880], ["M9", 33.000, 42.880], ["M9", 41.000, 92.880], ["M9", 33.000, 92.880], ["M9", 41.000, 142.880], ["M9", 33.000, 142.880], ["M9", 89.000, 42.880], ["M9", 81.000, 42.880], ["M9", 89.000, 92.880], ["M9", 81.000, 92.880], ["M9", 89.000, 142.880], ["M9", 81.000, 142.880], ["M9", 137.000, 42.880], ["M9", 129.000, 42.880], ["M9", 137.000, 92.880], ["M9", 129.000, 92.880], ["M9", 137.000, 142.880], ["M9", 129.000, 142.880], ["M9", 193.000, 42.880], ["M9", 185.000, 42.880], ["M9", 193.000, 92.880], ["M9", 185.000, 92.880], ["M9", 193.000, 142.880], ["M9", 185.000, 142.880], ["M9", 241.000, 42.880], ["M9", 233.000, 42.880], ["M9", 241.000, 92.880], ["M9", 233.000, 92.880], ["M9", 241.000, 142.880], ["M9", 233.000, 142.880], ["M9", 289.000, 42.880], ["M9", 281.000, 42.880], ["M9", 289.000, 92.880], ["M9", 281.000, 92.880], ["M9", 289.000, 142.880], ["M9", 281.000, 142.880], ["M9", 337.000, 42.880], ["M9", 329.000, 42.880], ["M9", 337.000, 92.880], ["M9", 329.000, 92.880], ["M9", 337.000, 142.880], ["M9", 329.000, 142.880]]
