# Bump feed points of the top, written by flow/top/pdn.tcl at the floorplan
# The floorplan stage stops when signoff/tanana_xfr.bumps.toml differs from this file.
[power]
sources.VDD = [["M9", 35.517, 1.000], ["M9", 35.517, 3.000], ["M9", 35.517, 5.000], ["M9", 35.517, 7.000], ["M9", 35.517, 9.000], ["M9", 35.517, 11.000], ["M9", 35.517, 13.000], ["M9", 35.517, 15.000], ["M9", 29.517, 1.000], ["M9", 29.517, 3.000], ["M9", 29.517, 5.000], ["M9", 29.517, 7.000], ["M9", 29.517, 9.000], ["M9", 29.517, 11.000], ["M9", 29.517, 13.000], ["M9", 29.517, 15.000], ["M9", 23.517, 1.000], ["M9", 23.517, 3.000], ["M9", 23.517, 5.000], ["M9", 23.517, 7.000], ["M9", 23.517, 9.000], ["M9", 23.517, 11.000], ["M9", 23.517, 13.000], ["M9", 23.517, 15.000], ["M9", 83.517, 15.950], ["M9", 83.517, 17.950], ["M9", 83.517, 19.950], ["M9", 83.517, 21.950], ["M9", 83.517, 23.950], ["M9", 83.517, 25.950], ["M9", 83.517, 27.950], ["M9", 83.517, 29.950], ["M9", 77.517, 15.950], ["M9", 77.517, 17.950], ["M9", 77.517, 19.950], ["M9", 77.517, 21.950], ["M9", 77.517, 23.950], ["M9", 77.517, 25.950], ["M9", 77.517, 27.950], ["M9", 77.517, 29.950], ["M9", 71.517, 15.950], ["M9", 71.517, 17.950], ["M9", 71.517, 19.950], ["M9", 71.517, 21.950], ["M9", 71.517, 23.950], ["M9", 71.517, 25.950], ["M9", 71.517, 27.950], ["M9", 71.517, 29.950], ["M9", 131.517, 1.000], ["M9", 131.517, 3.000], ["M9", 131.517, 5.000], ["M9", 131.517, 7.000], ["M9", 131.517, 9.000], ["M9", 131.517, 11.000], ["M9", 131.517, 13.000], ["M9", 131.517, 15.000], ["M9", 125.517, 1.000], ["M9", 125.517, 3.000], ["M9", 125.517, 5.000], ["M9", 125.517, 7.000], ["M9", 125.517, 9.000], ["M9", 125.517, 11.000], ["M9", 125.517, 13.000], ["M9", 125.517, 15.000], ["M9", 191.787, 1.000], ["M9", 191.787, 3.000], ["M9", 191.787, 5.000], ["M9", 191.787, 7.000], ["M9", 191.787, 9.000], ["M9", 191.787, 11.000], ["M9", 191.787, 13.000], ["M9", 191.787, 15.000], ["M9", 185.517, 1.000], ["M9", 185.517, 3.000], ["M9", 185.517, 5.000], ["M9", 185.517, 7.000], ["M9", 185.517, 9.000], ["M9", 185.517, 11.000], ["M9", 185.517, 13.000], ["M9", 185.517, 15.000], ["M9", 179.517, 1.000], ["M9", 179.517, 3.000], ["M9", 179.517, 5.000], ["M9", 179.517, 7.000], ["M9", 179.517, 9.000], ["M9", 179.517, 11.000], ["M9", 179.517, 13.000], ["M9", 179.517, 15.000], ["M9", 245.787, 1.000], ["M9", 245.787, 3.000], ["M9", 245.787, 5.000], ["M9", 245.787, 7.000], ["M9", 245.787, 9.000], ["M9", 245.787, 11.000], ["M9", 245.787, 13.000], ["M9", 245.787, 15.000], ["M9", 239.787, 1.000], ["M9", 239.787, 3.000], ["M9", 239.787, 5.000], ["M9", 239.787, 7.000], ["M9", 239.787, 9.000], ["M9", 239.787, 11.000], ["M9", 239.787, 13.000], ["M9", 239.787, 15.000], ["M9", 299.787, 15.950], ["M9", 299.787, 17.950], ["M9", 299.787, 19.950], ["M9", 299.787, 21.950], ["M9", 299.787, 23.950], ["M9", 299.787, 25.950], ["M9", 299.787, 27.950], ["M9", 299.787, 29.950], ["M9", 293.787, 15.950], ["M9", 293.787, 17.950], ["M9", 293.787, 19.950], ["M9", 293.787, 21.950], ["M9", 293.787, 23.950], ["M9", 293.787, 25.950], ["M9", 293.787, 27.950], ["M9", 293.787, 29.950], ["M9", 287.787, 15.950], ["M9", 287.787, 17.950], ["M9", 287.787, 19.950], ["M9", 287.787, 21.950], ["M9", 287.787, 23.950], ["M9", 287.787, 25.950], ["M9", 287.787, 27.950], ["M9", 287.787, 29.950], ["M9", 347.787, 1.000], ["M9", 347.787, 3.000], ["M9", 347.787, 5.000], ["M9", 347.787, 7.000], ["M9", 347.787, 9.000], ["M9", 347.787, 11.000], ["M9", 347.787, 13.000], ["M9", 347.787, 15.000], ["M9", 341.787, 1.000], ["M9", 341.787, 3.000], ["M9", 341.787, 5.000], ["M9", 341.787, 7.000], ["M9", 341.787, 9.000], ["M9", 341.787, 11.000], ["M9", 341.787, 13.000], ["M9", 341.787, 15.000], ["M9", 335.787, 1.000], ["M9", 335.787, 3.000], ["M9", 335.787, 5.000], ["M9", 335.787, 7.000], ["M9", 335.787, 9.000], ["M9", 335.787, 11.000], ["M9", 335.787, 13.000], ["M9", 335.787, 15.000], ["M9", 59.517, 62.570], ["M9", 59.517, 64.570], ["M9", 59.517, 66.570], ["M9", 59.517, 68.570], ["M9", 59.517, 70.570], ["M9", 59.517, 72.570], ["M9", 59.517, 74.570], ["M9", 59.517, 76.570], ["M9", 53.517, 62.570], ["M9", 53.517, 64.570], ["M9", 53.517, 66.570], ["M9", 53.517, 68.570], ["M9", 53.517, 70.570], ["M9", 53.517, 72.570], ["M9", 53.517, 74.570], ["M9", 53.517, 76.570], ["M9", 47.517, 62.570], ["M9", 47.517, 64.570], ["M9", 47.517, 66.570], ["M9", 47.517, 68.570], ["M9", 47.517, 70.570], ["M9", 47.517, 72.570], ["M9", 47.517, 74.570], ["M9", 47.517, 76.570], ["M9", 107.517, 62.570], ["M9", 107.517, 64.570], ["M9", 107.517, 66.570], ["M9", 107.517, 68.570], ["M9", 107.517, 70.570], ["M9", 107.517, 72.570], ["M9", 107.517, 74.570], ["M9", 107.517, 76.570], ["M9", 101.517, 62.570], ["M9", 101.517, 64.570], ["M9", 101.517, 66.570], ["M9", 101.517, 68.570], ["M9", 101.517, 70.570], ["M9", 101.517, 72.570], ["M9", 101.517, 74.570], ["M9", 101.517, 76.570], ["M9", 95.517, 62.570], ["M9", 95.517, 64.570], ["M9", 95.517, 66.570], ["M9", 95.517, 68.570], ["M9", 95.517, 70.570], ["M9", 95.517, 72.570], ["M9", 95.517, 74.570], ["M9", 95.517, 76.570], ["M9", 161.517, 62.570], ["M9", 161.517, 64.570], ["M9", 161.517, 66.570], ["M9", 161.517, 68.570], ["M9", 161.517, 70.570], ["M9", 161.517, 72.570], ["M9", 161.517, 74.570], ["M9", 161.517, 76.570], ["M9", 155.517, 62.570], ["M9", 155.517, 64.570], ["M9", 155.517, 66.570], ["M9", 155.517, 68.570], ["M9", 155.517, 70.570], ["M9", 155.517, 72.570], ["M9", 155.517, 74.570], ["M9", 155.517, 76.570], ["M9", 149.517, 62.570], ["M9", 149.517, 64.570], ["M9", 149.517, 66.570], ["M9", 149.517, 68.570], ["M9", 149.517, 70.570], ["M9", 149.517, 72.570], ["M9", 149.517, 74.570], ["M9", 149.517, 76.570], ["M9", 221.787, 62.570], ["M9", 221.787, 64.570], ["M9", 221.787, 66.570], ["M9", 221.787, 68.570], ["M9", 221.787, 70.570], ["M9", 221.787, 72.570], ["M9", 221.787, 74.570], ["M9", 221.787, 76.570], ["M9", 215.787, 62.570], ["M9", 215.787, 64.570], ["M9", 215.787, 66.570], ["M9", 215.787, 68.570], ["M9", 215.787, 70.570], ["M9", 215.787, 72.570], ["M9", 215.787, 74.570], ["M9", 215.787, 76.570], ["M9", 209.787, 62.570], ["M9", 209.787, 64.570], ["M9", 209.787, 66.570], ["M9", 209.787, 68.570], ["M9", 209.787, 70.570], ["M9", 209.787, 72.570], ["M9", 209.787, 74.570], ["M9", 209.787, 76.570], ["M9", 275.787, 62.570], ["M9", 275.787, 64.570], ["M9", 275.787, 66.570], ["M9", 275.787, 68.570], ["M9", 275.787, 70.570], ["M9", 275.787, 72.570], ["M9", 275.787, 74.570], ["M9", 275.787, 76.570], ["M9", 269.787, 62.570], ["M9", 269.787, 64.570], ["M9", 269.787, 66.570], ["M9", 269.787, 68.570], ["M9", 269.787, 70.570], ["M9", 269.787, 72.570], ["M9", 269.787, 74.570], ["M9", 269.787, 76.570], ["M9", 263.787, 62.570], ["M9", 263.787, 64.570], ["M9", 263.787, 66.570], ["M9", 263.787, 68.570], ["M9", 263.787, 70.570], ["M9", 263.787, 72.570], ["M9", 263.787, 74.570], ["M9", 263.787, 76.570], ["M9", 323.787, 62.570], ["M9", 323.787, 64.570], ["M9", 323.787, 66.570], ["M9", 323.787, 68.570], ["M9", 323.787, 70.570], ["M9", 323.787, 72.570], ["M9", 323.787, 74.570], ["M9", 323.787, 76.570], ["M9", 317.787, 62.570], ["M9", 317.787, 64.570], ["M9", 317.787, 66.570], ["M9", 317.787, 68.570], ["M9", 317.787, 70.570], ["M9", 317.787, 72.570], ["M9", 317.787, 74.570], ["M9", 317.787, 76.570], ["M9", 311.787, 62.570], ["M9", 311.787, 64.570], ["M9", 311.787, 66.570], ["M9", 311.787, 68.570], ["M9", 311.787, 70.570], ["M9", 311.787, 72.570], ["M9", 311.787, 74.570], ["M9", 311.787, 76.570], ["M9", 35.517, 109.190], ["M9", 35.517, 111.190], ["M9", 35.517, 113.190], ["M9", 35.517, 115.190], ["M9", 35.517, 117.190], ["M9", 35.517, 119.190], ["M9", 35.517, 121.190], ["M9", 35.517, 123.190], ["M9", 29.517, 109.190], ["M9", 29.517, 111.190], ["M9", 29.517, 113.190], ["M9", 29.517, 115.190], ["M9", 29.517, 117.190], ["M9", 29.517, 119.190], ["M9", 29.517, 121.190], ["M9", 29.517, 123.190], ["M9", 23.517, 109.190], ["M9", 23.517, 111.190], ["M9", 23.517, 113.190], ["M9", 23.517, 115.190], ["M9", 23.517, 117.190], ["M9", 23.517, 119.190], ["M9", 23.517, 121.190], ["M9", 23.517, 123.190], ["M9", 83.517, 109.190], ["M9", 83.517, 111.190], ["M9", 83.517, 113.190], ["M9", 83.517, 115.190], ["M9", 83.517, 117.190], ["M9", 83.517, 119.190], ["M9", 83.517, 121.190], ["M9", 83.517, 123.190], ["M9", 77.517, 109.190], ["M9", 77.517, 111.190], ["M9", 77.517, 113.190], ["M9", 77.517, 115.190], ["M9", 77.517, 117.190], ["M9", 77.517, 119.190], ["M9", 77.517, 121.190], ["M9", 77.517, 123.190], ["M9", 71.517, 109.190], ["M9", 71.517, 111.190], ["M9", 71.517, 113.190], ["M9", 71.517, 115.190], ["M9", 71.517, 117.190], ["M9", 71.517, 119.190], ["M9", 71.517, 121.190], ["M9", 71.517, 123.190], ["M9", 131.517, 109.190], ["M9", 131.517, 111.190], ["M9", 131.517, 113.190], ["M9", 131.517, 115.190], ["M9", 131.517, 117.190], ["M9", 131.517, 119.190], ["M9", 131.517, 121.190], ["M9", 131.517, 123.190], ["M9", 125.517, 109.190], ["M9", 125.517, 111.190], ["M9", 125.517, 113.190], ["M9", 125.517, 115.190], ["M9", 125.517, 117.190], ["M9", 125.517, 119.190], ["M9", 125.517, 121.190], ["M9", 125.517, 123.190], ["M9", 191.787, 109.190], ["M9", 191.787, 111.190], ["M9", 191.787, 113.190], ["M9", 191.787, 115.190], ["M9", 191.787, 117.190], ["M9", 191.787, 119.190], ["M9", 191.787, 121.190], ["M9", 191.787, 123.190], ["M9", 185.517, 109.190], ["M9", 185.517, 111.190], ["M9", 185.517, 113.190], ["M9", 185.517, 115.190], ["M9", 185.517, 117.190], ["M9", 185.517, 119.190], ["M9", 185.517, 121.190], ["M9", 185.517, 123.190], ["M9", 179.517, 109.190], ["M9", 179.517, 111.190], ["M9", 179.517, 113.190], ["M9", 179.517, 115.190], ["M9", 179.517, 117.190], ["M9", 179.517, 119.190], ["M9", 179.517, 121.190], ["M9", 179.517, 123.190], ["M9", 245.787, 109.190], ["M9", 245.787, 111.190], ["M9", 245.787, 113.190], ["M9", 245.787, 115.190], ["M9", 245.787, 117.190], ["M9", 245.787, 119.190], ["M9", 245.787, 121.190], ["M9", 245.787, 123.190], ["M9", 239.787, 109.190], ["M9", 239.787, 111.190], ["M9", 239.787, 113.190], ["M9", 239.787, 115.190], ["M9", 239.787, 117.190], ["M9", 239.787, 119.190], ["M9", 239.787, 121.190], ["M9", 239.787, 123.190], ["M9", 299.787, 109.190], ["M9", 299.787, 111.190], ["M9", 299.787, 113.190], ["M9", 299.787, 115.190], ["M9", 299.787, 117.190], ["M9", 299.787, 119.190], ["M9", 299.787, 121.190], ["M9", 299.787, 123.190], ["M9", 293.787, 109.190], ["M9", 293.787, 111.190], ["M9", 293.787, 113.190], ["M9", 293.787, 115.190], ["M9", 293.787, 117.190], ["M9", 293.787, 119.190], ["M9", 293.787, 121.190], ["M9", 293.787, 123.190], ["M9", 287.787, 109.190], ["M9", 287.787, 111.190], ["M9", 287.787, 113.190], ["M9", 287.787, 115.190], ["M9", 287.787, 117.190], ["M9", 287.787, 119.190], ["M9", 287.787, 121.190], ["M9", 287.787, 123.190], ["M9", 347.787, 109.190], ["M9", 347.787, 111.190], ["M9", 347.787, 113.190], ["M9", 347.787, 115.190], ["M9", 347.787, 117.190], ["M9", 347.787, 119.190], ["M9", 347.787, 121.190], ["M9", 347.787, 123.190], ["M9", 341.787, 109.190], ["M9", 341.787, 111.190], ["M9", 341.787, 113.190], ["M9", 341.787, 115.190], ["M9", 341.787, 117.190], ["M9", 341.787, 119.190], ["M9", 341.787, 121.190], ["M9", 341.787, 123.190], ["M9", 335.787, 109.190], ["M9", 335.787, 111.190], ["M9", 335.787, 113.190], ["M9", 335.787, 115.190], ["M9", 335.787, 117.190], ["M9", 335.787, 119.190], ["M9", 335.787, 121.190], ["M9", 335.787, 123.190], ["M9", 59.517, 170.760], ["M9", 59.517, 172.760], ["M9", 59.517, 174.760], ["M9", 59.517, 176.760], ["M9", 59.517, 178.760], ["M9", 59.517, 180.760], ["M9", 59.517, 182.760], ["M9", 59.517, 184.760], ["M9", 53.517, 170.760], ["M9", 53.517, 172.760], ["M9", 53.517, 174.760], ["M9", 53.517, 176.760], ["M9", 53.517, 178.760], ["M9", 53.517, 180.760], ["M9", 53.517, 182.760], ["M9", 53.517, 184.760], ["M9", 47.517, 170.760], ["M9", 47.517, 172.760], ["M9", 47.517, 174.760], ["M9", 47.517, 176.760], ["M9", 47.517, 178.760], ["M9", 47.517, 180.760], ["M9", 47.517, 182.760], ["M9", 47.517, 184.760], ["M9", 107.517, 155.810], ["M9", 107.517, 157.810], ["M9", 107.517, 159.810], ["M9", 107.517, 161.810], ["M9", 107.517, 163.810], ["M9", 107.517, 165.810], ["M9", 107.517, 167.810], ["M9", 107.517, 169.810], ["M9", 101.517, 155.810], ["M9", 101.517, 157.810], ["M9", 101.517, 159.810], ["M9", 101.517, 161.810], ["M9", 101.517, 163.810], ["M9", 101.517, 165.810], ["M9", 101.517, 167.810], ["M9", 101.517, 169.810], ["M9", 95.517, 155.810], ["M9", 95.517, 157.810], ["M9", 95.517, 159.810], ["M9", 95.517, 161.810], ["M9", 95.517, 163.810], ["M9", 95.517, 165.810], ["M9", 95.517, 167.810], ["M9", 95.517, 169.810], ["M9", 161.517, 170.760], ["M9", 161.517, 172.760], ["M9", 161.517, 174.760], ["M9", 161.517, 176.760], ["M9", 161.517, 178.760], ["M9", 161.517, 180.760], ["M9", 161.517, 182.760], ["M9", 161.517, 184.760], ["M9", 155.517, 170.760], ["M9", 155.517, 172.760], ["M9", 155.517, 174.760], ["M9", 155.517, 176.760], ["M9", 155.517, 178.760], ["M9", 155.517, 180.760], ["M9", 155.517, 182.760], ["M9", 155.517, 184.760], ["M9", 149.517, 170.760], ["M9", 149.517, 172.760], ["M9", 149.517, 174.760], ["M9", 149.517, 176.760], ["M9", 149.517, 178.760], ["M9", 149.517, 180.760], ["M9", 149.517, 182.760], ["M9", 149.517, 184.760], ["M9", 221.787, 170.760], ["M9", 221.787, 172.760], ["M9", 221.787, 174.760], ["M9", 221.787, 176.760], ["M9", 221.787, 178.760], ["M9", 221.787, 180.760], ["M9", 221.787, 182.760], ["M9", 221.787, 184.760], ["M9", 215.787, 170.760], ["M9", 215.787, 172.760], ["M9", 215.787, 174.760], ["M9", 215.787, 176.760], ["M9", 215.787, 178.760], ["M9", 215.787, 180.760], ["M9", 215.787, 182.760], ["M9", 215.787, 184.760], ["M9", 209.787, 170.760], ["M9", 209.787, 172.760], ["M9", 209.787, 174.760], ["M9", 209.787, 176.760], ["M9", 209.787, 178.760], ["M9", 209.787, 180.760], ["M9", 209.787, 182.760], ["M9", 209.787, 184.760], ["M9", 275.787, 155.810], ["M9", 275.787, 157.810], ["M9", 275.787, 159.810], ["M9", 275.787, 161.810], ["M9", 275.787, 163.810], ["M9", 275.787, 165.810], ["M9", 275.787, 167.810], ["M9", 275.787, 169.810], ["M9", 269.787, 155.810], ["M9", 269.787, 157.810], ["M9", 269.787, 159.810], ["M9", 269.787, 161.810], ["M9", 269.787, 163.810], ["M9", 269.787, 165.810], ["M9", 269.787, 167.810], ["M9", 269.787, 169.810], ["M9", 263.787, 155.810], ["M9", 263.787, 157.810], ["M9", 263.787, 159.810], ["M9", 263.787, 161.810], ["M9", 263.787, 163.810], ["M9", 263.787, 165.810], ["M9", 263.787, 167.810], ["M9", 263.787, 169.810], ["M9", 323.787, 170.760], ["M9", 323.787, 172.760], ["M9", 323.787, 174.760], ["M9", 323.787, 176.760], ["M9", 323.787, 178.760], ["M9", 323.787, 180.760], ["M9", 323.787, 182.760], ["M9", 323.787, 184.760], ["M9", 317.787, 170.760], ["M9", 317.787, 172.760], ["M9", 317.787, 174.760], ["M9", 317.787, 176.760], ["M9", 317.787, 178.760], ["M9", 317.787, 180.760], ["M9", 317.787, 182.760], ["M9", 317.787, 184.760], ["M9", 311.787, 170.760], ["M9", 311.787, 172.760], ["M9", 311.787, 174.760], ["M9", 311.787, 176.760], ["M9", 311.787, 178.760], ["M9", 311.787, 180.760], ["M9", 311.787, 182.760], ["M9", 311.787, 184.760]]
sources.VSS = [["M9", 56.517, 1.000], ["M9", 56.517, 3.000], ["M9", 56.517, 5.000], ["M9", 56.517, 7.000], ["M9", 56.517, 9.000], ["M9", 56.517, 11.000], ["M9", 56.517, 13.000], ["M9", 56.517, 15.000], ["M9", 50.517, 1.000], ["M9", 50.517, 3.000], ["M9", 50.517, 5.000], ["M9", 50.517, 7.000], ["M9", 50.517, 9.000], ["M9", 50.517, 11.000], ["M9", 50.517, 13.000], ["M9", 50.517, 15.000], ["M9", 110.517, 15.950], ["M9", 110.517, 17.950], ["M9", 110.517, 19.950], ["M9", 110.517, 21.950], ["M9", 110.517, 23.950], ["M9", 110.517, 25.950], ["M9", 110.517, 27.950], ["M9", 110.517, 29.950], ["M9", 104.517, 15.950], ["M9", 104.517, 17.950], ["M9", 104.517, 19.950], ["M9", 104.517, 21.950], ["M9", 104.517, 23.950], ["M9", 104.517, 25.950], ["M9", 104.517, 27.950], ["M9", 104.517, 29.950], ["M9", 98.517, 15.950], ["M9", 98.517, 17.950], ["M9", 98.517, 19.950], ["M9", 98.517, 21.950], ["M9", 98.517, 23.950], ["M9", 98.517, 25.950], ["M9", 98.517, 27.950], ["M9", 98.517, 29.950], ["M9", 158.517, 1.000], ["M9", 158.517, 3.000], ["M9", 158.517, 5.000], ["M9", 158.517, 7.000], ["M9", 158.517, 9.000], ["M9", 158.517, 11.000], ["M9", 158.517, 13.000], ["M9", 158.517, 15.000], ["M9", 152.517, 1.000], ["M9", 152.517, 3.000], ["M9", 152.517, 5.000], ["M9", 152.517, 7.000], ["M9", 152.517, 9.000], ["M9", 152.517, 11.000], ["M9", 152.517, 13.000], ["M9", 152.517, 15.000], ["M9", 146.517, 1.000], ["M9", 146.517, 3.000], ["M9", 146.517, 5.000], ["M9", 146.517, 7.000], ["M9", 146.517, 9.000], ["M9", 146.517, 11.000], ["M9", 146.517, 13.000], ["M9", 146.517, 15.000], ["M9", 224.787, 1.000], ["M9", 224.787, 3.000], ["M9", 224.787, 5.000], ["M9", 224.787, 7.000], ["M9", 224.787, 9.000], ["M9", 224.787, 11.000], ["M9", 224.787, 13.000], ["M9", 224.787, 15.000], ["M9", 218.787, 1.000], ["M9", 218.787, 3.000], ["M9", 218.787, 5.000], ["M9", 218.787, 7.000], ["M9", 218.787, 9.000], ["M9", 218.787, 11.000], ["M9", 218.787, 13.000], ["M9", 218.787, 15.000], ["M9", 212.787, 1.000], ["M9", 212.787, 3.000], ["M9", 212.787, 5.000], ["M9", 212.787, 7.000], ["M9", 212.787, 9.000], ["M9", 212.787, 11.000], ["M9", 212.787, 13.000], ["M9", 212.787, 15.000], ["M9", 272.787, 15.950], ["M9", 272.787, 17.950], ["M9", 272.787, 19.950], ["M9", 272.787, 21.950], ["M9", 272.787, 23.950], ["M9", 272.787, 25.950], ["M9", 272.787, 27.950], ["M9", 272.787, 29.950], ["M9", 266.787, 15.950], ["M9", 266.787, 17.950], ["M9", 266.787, 19.950], ["M9", 266.787, 21.950], ["M9", 266.787, 23.950], ["M9", 266.787, 25.950], ["M9", 266.787, 27.950], ["M9", 266.787, 29.950], ["M9", 260.787, 15.950], ["M9", 260.787, 17.950], ["M9", 260.787, 19.950], ["M9", 260.787, 21.950], ["M9", 260.787, 23.950], ["M9", 260.787, 25.950], ["M9", 260.787, 27.950], ["M9", 260.787, 29.950], ["M9", 320.787, 1.000], ["M9", 320.787, 3.000], ["M9", 320.787, 5.000], ["M9", 320.787, 7.000], ["M9", 320.787, 9.000], ["M9", 320.787, 11.000], ["M9", 320.787, 13.000], ["M9", 320.787, 15.000], ["M9", 314.787, 1.000], ["M9", 314.787, 3.000], ["M9", 314.787, 5.000], ["M9", 314.787, 7.000], ["M9", 314.787, 9.000], ["M9", 314.787, 11.000], ["M9", 314.787, 13.000], ["M9", 314.787, 15.000], ["M9", 32.517, 62.570], ["M9", 32.517, 64.570], ["M9", 32.517, 66.570], ["M9", 32.517, 68.570], ["M9", 32.517, 70.570], ["M9", 32.517, 72.570], ["M9", 32.517, 74.570], ["M9", 32.517, 76.570], ["M9", 26.517, 62.570], ["M9", 26.517, 64.570], ["M9", 26.517, 66.570], ["M9", 26.517, 68.570], ["M9", 26.517, 70.570], ["M9", 26.517, 72.570], ["M9", 26.517, 74.570], ["M9", 26.517, 76.570], ["M9", 20.517, 62.570], ["M9", 20.517, 64.570], ["M9", 20.517, 66.570], ["M9", 20.517, 68.570], ["M9", 20.517, 70.570], ["M9", 20.517, 72.570], ["M9", 20.517, 74.570], ["M9", 20.517, 76.570], ["M9", 86.517, 62.570], ["M9", 86.517, 64.570], ["M9", 86.517, 66.570], ["M9", 86.517, 68.570], ["M9", 86.517, 70.570], ["M9", 86.517, 72.570], ["M9", 86.517, 74.570], ["M9", 86.517, 76.570], ["M9", 80.517, 62.570], ["M9", 80.517, 64.570], ["M9", 80.517, 66.570], ["M9", 80.517, 68.570], ["M9", 80.517, 70.570], ["M9", 80.517, 72.570], ["M9", 80.517, 74.570], ["M9", 80.517, 76.570], ["M9", 74.517, 62.570], ["M9", 74.517, 64.570], ["M9", 74.517, 66.570], ["M9", 74.517, 68.570], ["M9", 74.517, 70.570], ["M9", 74.517, 72.570], ["M9", 74.517, 74.570], ["M9", 74.517, 76.570], ["M9", 134.517, 62.570], ["M9", 134.517, 64.570], ["M9", 134.517, 66.570], ["M9", 134.517, 68.570], ["M9", 134.517, 70.570], ["M9", 134.517, 72.570], ["M9", 134.517, 74.570], ["M9", 134.517, 76.570], ["M9", 128.517, 62.570], ["M9", 128.517, 64.570], ["M9", 128.517, 66.570], ["M9", 128.517, 68.570], ["M9", 128.517, 70.570], ["M9", 128.517, 72.570], ["M9", 128.517, 74.570], ["M9", 128.517, 76.570], ["M9", 122.517, 62.570], ["M9", 122.517, 64.570], ["M9", 122.517, 66.570], ["M9", 122.517, 68.570], ["M9", 122.517, 70.570], ["M9", 122.517, 72.570], ["M9", 122.517, 74.570], ["M9", 122.517, 76.570], ["M9", 182.517, 62.570], ["M9", 182.517, 64.570], ["M9", 182.517, 66.570], ["M9", 182.517, 68.570], ["M9", 182.517, 70.570], ["M9", 182.517, 72.570], ["M9", 182.517, 74.570], ["M9", 182.517, 76.570], ["M9", 248.787, 62.570], ["M9", 248.787, 64.570], ["M9", 248.787, 66.570], ["M9", 248.787, 68.570], ["M9", 248.787, 70.570], ["M9", 248.787, 72.570], ["M9", 248.787, 74.570], ["M9", 248.787, 76.570], ["M9", 242.787, 62.570], ["M9", 242.787, 64.570], ["M9", 242.787, 66.570], ["M9", 242.787, 68.570], ["M9", 242.787, 70.570], ["M9", 242.787, 72.570], ["M9", 242.787, 74.570], ["M9", 242.787, 76.570], ["M9", 236.787, 62.570], ["M9", 236.787, 64.570], ["M9", 236.787, 66.570], ["M9", 236.787, 68.570], ["M9", 236.787, 70.570], ["M9", 236.787, 72.570], ["M9", 236.787, 74.570], ["M9", 236.787, 76.570], ["M9", 296.787, 62.570], ["M9", 296.787, 64.570], ["M9", 296.787, 66.570], ["M9", 296.787, 68.570], ["M9", 296.787, 70.570], ["M9", 296.787, 72.570], ["M9", 296.787, 74.570], ["M9", 296.787, 76.570], ["M9", 290.787, 62.570], ["M9", 290.787, 64.570], ["M9", 290.787, 66.570], ["M9", 290.787, 68.570], ["M9", 290.787, 70.570], ["M9", 290.787, 72.570], ["M9", 290.787, 74.570], ["M9", 290.787, 76.570], ["M9", 284.787, 62.570], ["M9", 284.787, 64.570], ["M9", 284.787, 66.570], ["M9", 284.787, 68.570], ["M9", 284.787, 70.570], ["M9", 284.787, 72.570], ["M9", 284.787, 74.570], ["M9", 284.787, 76.570], ["M9", 350.787, 62.570], ["M9", 350.787, 64.570], ["M9", 350.787, 66.570], ["M9", 350.787, 68.570], ["M9", 350.787, 70.570], ["M9", 350.787, 72.570], ["M9", 350.787, 74.570], ["M9", 350.787, 76.570], ["M9", 344.787, 62.570], ["M9", 344.787, 64.570], ["M9", 344.787, 66.570], ["M9", 344.787, 68.570], ["M9", 344.787, 70.570], ["M9", 344.787, 72.570], ["M9", 344.787, 74.570], ["M9", 344.787, 76.570], ["M9", 338.787, 62.570], ["M9", 338.787, 64.570], ["M9", 338.787, 66.570], ["M9", 338.787, 68.570], ["M9", 338.787, 70.570], ["M9", 338.787, 72.570], ["M9", 338.787, 74.570], ["M9", 338.787, 76.570], ["M9", 56.517, 109.190], ["M9", 56.517, 111.190], ["M9", 56.517, 113.190], ["M9", 56.517, 115.190], ["M9", 56.517, 117.190], ["M9", 56.517, 119.190], ["M9", 56.517, 121.190], ["M9", 56.517, 123.190], ["M9", 50.517, 109.190], ["M9", 50.517, 111.190], ["M9", 50.517, 113.190], ["M9", 50.517, 115.190], ["M9", 50.517, 117.190], ["M9", 50.517, 119.190], ["M9", 50.517, 121.190], ["M9", 50.517, 123.190], ["M9", 110.517, 109.190], ["M9", 110.517, 111.190], ["M9", 110.517, 113.190], ["M9", 110.517, 115.190], ["M9", 110.517, 117.190], ["M9", 110.517, 119.190], ["M9", 110.517, 121.190], ["M9", 110.517, 123.190], ["M9", 104.517, 109.190], ["M9", 104.517, 111.190], ["M9", 104.517, 113.190], ["M9", 104.517, 115.190], ["M9", 104.517, 117.190], ["M9", 104.517, 119.190], ["M9", 104.517, 121.190], ["M9", 104.517, 123.190], ["M9", 98.517, 109.190], ["M9", 98.517, 111.190], ["M9", 98.517, 113.190], ["M9", 98.517, 115.190], ["M9", 98.517, 117.190], ["M9", 98.517, 119.190], ["M9", 98.517, 121.190], ["M9", 98.517, 123.190], ["M9", 158.517, 109.190], ["M9", 158.517, 111.190], ["M9", 158.517, 113.190], ["M9", 158.517, 115.190], ["M9", 158.517, 117.190], ["M9", 158.517, 119.190], ["M9", 158.517, 121.190], ["M9", 158.517, 123.190], ["M9", 152.517, 109.190], ["M9", 152.517, 111.190], ["M9", 152.517, 113.190], ["M9", 152.517, 115.190], ["M9", 152.517, 117.190], ["M9", 152.517, 119.190], ["M9", 152.517, 121.190], ["M9", 152.517, 123.190], ["M9", 146.517, 109.190], ["M9", 146.517, 111.190], ["M9", 146.517, 113.190], ["M9", 146.517, 115.190], ["M9", 146.517, 117.190], ["M9", 146.517, 119.190], ["M9", 146.517, 121.190], ["M9", 146.517, 123.190], ["M9", 224.787, 109.190], ["M9", 224.787, 111.190], ["M9", 224.787, 113.190], ["M9", 224.787, 115.190], ["M9", 224.787, 117.190], ["M9", 224.787, 119.190], ["M9", 224.787, 121.190], ["M9", 224.787, 123.190], ["M9", 218.787, 109.190], ["M9", 218.787, 111.190], ["M9", 218.787, 113.190], ["M9", 218.787, 115.190], ["M9", 218.787, 117.190], ["M9", 218.787, 119.190], ["M9", 218.787, 121.190], ["M9", 218.787, 123.190], ["M9", 212.787, 109.190], ["M9", 212.787, 111.190], ["M9", 212.787, 113.190], ["M9", 212.787, 115.190], ["M9", 212.787, 117.190], ["M9", 212.787, 119.190], ["M9", 212.787, 121.190], ["M9", 212.787, 123.190], ["M9", 272.787, 109.190], ["M9", 272.787, 111.190], ["M9", 272.787, 113.190], ["M9", 272.787, 115.190], ["M9", 272.787, 117.190], ["M9", 272.787, 119.190], ["M9", 272.787, 121.190], ["M9", 272.787, 123.190], ["M9", 266.787, 109.190], ["M9", 266.787, 111.190], ["M9", 266.787, 113.190], ["M9", 266.787, 115.190], ["M9", 266.787, 117.190], ["M9", 266.787, 119.190], ["M9", 266.787, 121.190], ["M9", 266.787, 123.190], ["M9", 260.787, 109.190], ["M9", 260.787, 111.190], ["M9", 260.787, 113.190], ["M9", 260.787, 115.190], ["M9", 260.787, 117.190], ["M9", 260.787, 119.190], ["M9", 260.787, 121.190], ["M9", 260.787, 123.190], ["M9", 320.787, 109.190], ["M9", 320.787, 111.190], ["M9", 320.787, 113.190], ["M9", 320.787, 115.190], ["M9", 320.787, 117.190], ["M9", 320.787, 119.190], ["M9", 320.787, 121.190], ["M9", 320.787, 123.190], ["M9", 314.787, 109.190], ["M9", 314.787, 111.190], ["M9", 314.787, 113.190], ["M9", 314.787, 115.190], ["M9", 314.787, 117.190], ["M9", 314.787, 119.190], ["M9", 314.787, 121.190], ["M9", 314.787, 123.190], ["M9", 32.517, 170.760], ["M9", 32.517, 172.760], ["M9", 32.517, 174.760], ["M9", 32.517, 176.760], ["M9", 32.517, 178.760], ["M9", 32.517, 180.760], ["M9", 32.517, 182.760], ["M9", 32.517, 184.760], ["M9", 26.517, 170.760], ["M9", 26.517, 172.760], ["M9", 26.517, 174.760], ["M9", 26.517, 176.760], ["M9", 26.517, 178.760], ["M9", 26.517, 180.760], ["M9", 26.517, 182.760], ["M9", 26.517, 184.760], ["M9", 20.517, 170.760], ["M9", 20.517, 172.760], ["M9", 20.517, 174.760], ["M9", 20.517, 176.760], ["M9", 20.517, 178.760], ["M9", 20.517, 180.760], ["M9", 20.517, 182.760], ["M9", 20.517, 184.760], ["M9", 86.517, 155.810], ["M9", 86.517, 157.810], ["M9", 86.517, 159.810], ["M9", 86.517, 161.810], ["M9", 86.517, 163.810], ["M9", 86.517, 165.810], ["M9", 86.517, 167.810], ["M9", 86.517, 169.810], ["M9", 80.517, 155.810], ["M9", 80.517, 157.810], ["M9", 80.517, 159.810], ["M9", 80.517, 161.810], ["M9", 80.517, 163.810], ["M9", 80.517, 165.810], ["M9", 80.517, 167.810], ["M9", 80.517, 169.810], ["M9", 74.517, 155.810], ["M9", 74.517, 157.810], ["M9", 74.517, 159.810], ["M9", 74.517, 161.810], ["M9", 74.517, 163.810], ["M9", 74.517, 165.810], ["M9", 74.517, 167.810], ["M9", 74.517, 169.810], ["M9", 134.517, 170.760], ["M9", 134.517, 172.760], ["M9", 134.517, 174.760], ["M9", 134.517, 176.760], ["M9", 134.517, 178.760], ["M9", 134.517, 180.760], ["M9", 134.517, 182.760], ["M9", 134.517, 184.760], ["M9", 128.517, 170.760], ["M9", 128.517, 172.760], ["M9", 128.517, 174.760], ["M9", 128.517, 176.760], ["M9", 128.517, 178.760], ["M9", 128.517, 180.760], ["M9", 128.517, 182.760], ["M9", 128.517, 184.760], ["M9", 122.517, 170.760], ["M9", 122.517, 172.760], ["M9", 122.517, 174.760], ["M9", 122.517, 176.760], ["M9", 122.517, 178.760], ["M9", 122.517, 180.760], ["M9", 122.517, 182.760], ["M9", 122.517, 184.760], ["M9", 182.517, 170.760], ["M9", 182.517, 172.760], ["M9", 182.517, 174.760], ["M9", 182.517, 176.760], ["M9", 182.517, 178.760], ["M9", 182.517, 180.760], ["M9", 182.517, 182.760], ["M9", 182.517, 184.760], ["M9", 248.787, 170.760], ["M9", 248.787, 172.760], ["M9", 248.787, 174.760], ["M9", 248.787, 176.760], ["M9", 248.787, 178.760], ["M9", 248.787, 180.760], ["M9", 248.787, 182.760], ["M9", 248.787, 184.760], ["M9", 242.787, 170.760], ["M9", 242.787, 172.760], ["M9", 242.787, 174.760], ["M9", 242.787, 176.760], ["M9", 242.787, 178.760], ["M9", 242.787, 180.760], ["M9", 242.787, 182.760], ["M9", 242.787, 184.760], ["M9", 236.787, 170.760], ["M9", 236.787, 172.760], ["M9", 236.787, 174.760], ["M9", 236.787, 176.760], ["M9", 236.787, 178.760], ["M9", 236.787, 180.760], ["M9", 236.787, 182.760], ["M9", 236.787, 184.760], ["M9", 296.787, 155.810], ["M9", 296.787, 157.810], ["M9", 296.787, 159.810], ["M9", 296.787, 161.810], ["M9", 296.787, 163.810], ["M9", 296.787, 165.810], ["M9", 296.787, 167.810], ["M9", 296.787, 169.810], ["M9", 290.787, 155.810], ["M9", 290.787, 157.810], ["M9", 290.787, 159.810], ["M9", 290.787, 161.810], ["M9", 290.787, 163.810], ["M9", 290.787, 165.810], ["M9", 290.787, 167.810], ["M9", 290.787, 169.810], ["M9", 284.787, 155.810], ["M9", 284.787, 157.810], ["M9", 284.787, 159.810], ["M9", 284.787, 161.810], ["M9", 284.787, 163.810], ["M9", 284.787, 165.810], ["M9", 284.787, 167.810], ["M9", 284.787, 169.810], ["M9", 350.787, 170.760], ["M9", 350.787, 172.760], ["M9", 350.787, 174.760], ["M9", 350.787, 176.760], ["M9", 350.787, 178.760], ["M9", 350.787, 180.760], ["M9", 350.787, 182.760], ["M9", 350.787, 184.760], ["M9", 344.787, 170.760], ["M9", 344.787, 172.760], ["M9", 344.787, 174.760], ["M9", 344.787, 176.760], ["M9", 344.787, 178.760], ["M9", 344.787, 180.760], ["M9", 344.787, 182.760], ["M9", 344.787, 184.760], ["M9", 338.787, 170.760], ["M9", 338.787, 172.760], ["M9", 338.787, 174.760], ["M9", 338.787, 176.760], ["M9", 338.787, 178.760], ["M9", 338.787, 180.760], ["M9", 338.787, 182.760], ["M9", 338.787, 184.760]]
