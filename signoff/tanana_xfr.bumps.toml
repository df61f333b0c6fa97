# Bump feed points of the top, written by flow/top/pdn.tcl at the floorplan
# The floorplan stage stops when signoff/tanana_xfr.bumps.toml differs from this file.
[power]
sources.VDD = [["M9", 35.517, 1.000], ["M9", 35.517, 3.000], ["M9", 35.517, 5.000], ["M9", 35.517, 7.000], ["M9", 35.517, 9.000], ["M9", 35.517, 11.000], ["M9", 35.517, 13.000], ["M9", 35.517, 15.000], ["M9", 29.517, 1.000], ["M9", 29.517, 3.000], ["M9", 29.517, 5.000], ["M9", 29.517, 7.000], ["M9", 29.517, 9.000], ["M9", 29.517, 11.000], ["M9", 29.517, 13.000], ["M9", 29.517, 15.000], ["M9", 23.517, 1.000], ["M9", 23.517, 3.000], ["M9", 23.517, 5.000], ["M9", 23.517, 7.000], ["M9", 23.517, 9.000], ["M9", 23.517, 11.000], ["M9", 23.517, 13.000], ["M9", 23.517, 15.000], ["M9", 83.517, 15.950], ["M9", 83.517, 17.950], ["M9", 83.517, 19.950], ["M9", 83.517, 21.950], ["M9", 83.517, 23.950], ["M9", 83.517, 25.950], ["M9", 83.517, 27.950], ["M9", 83.517, 29.950], ["M9", 77.517, 15.950], ["M9", 77.517, 17.950], ["M9", 77.517, 19.950], ["M9", 77.517, 21.950], ["M9", 77.517, 23.950], ["M9", 77.517, 25.950], ["M9", 77.517, 27.950], ["M9", 77.517, 29.950], ["M9", 71.517, 15.950], ["M9", 71.517, 17.950], ["M9", 71.517, 19.950], ["M9", 71.517, 21.950], ["M9", 71.517, 23.950], ["M9", 71.517, 25.950], ["M9", 71.517, 27.950], ["M9", 71.517, 29.950], ["M9", 131.517, 1.000], ["M9", 131.517, 3.000], ["M9", 131.517, 5.000], ["M9", 131.517, 7.000], ["M9", 131.517, 9.000], ["M9", 131.517, 11.000], ["M9", 131.517, 13.000], ["M9", 131.517, 15.000], ["M9", 125.517, 1.000], ["M9", 125.517, 3.000], ["M9", 125.517, 5.000], ["M9", 125.517, 7.000], ["M9", 125.517, 9.000], ["M9", 125.517, 11.000], ["M9", 125.517, 13.000], ["M9", 125.517, 15.000], ["M9", 191.733, 1.000], ["M9", 191.733, 3.000], ["M9", 191.733, 5.000], ["M9", 191.733, 7.000], ["M9", 191.733, 9.000], ["M9", 191.733, 11.000], ["M9", 191.733, 13.000], ["M9", 191.733, 15.000], ["M9", 185.517, 1.000], ["M9", 185.517, 3.000], ["M9", 185.517, 5.000], ["M9", 185.517, 7.000], ["M9", 185.517, 9.000], ["M9", 185.517, 11.000], ["M9", 185.517, 13.000], ["M9", 185.517, 15.000], ["M9", 179.517, 1.000], ["M9", 179.517, 3.000], ["M9", 179.517, 5.000], ["M9", 179.517, 7.000], ["M9", 179.517, 9.000], ["M9", 179.517, 11.000], ["M9", 179.517, 13.000], ["M9", 179.517, 15.000], ["M9", 245.733, 1.000], ["M9", 245.733, 3.000], ["M9", 245.733, 5.000], ["M9", 245.733, 7.000], ["M9", 245.733, 9.000], ["M9", 245.733, 11.000], ["M9", 245.733, 13.000], ["M9", 245.733, 15.000], ["M9", 239.733, 1.000], ["M9", 239.733, 3.000], ["M9", 239.733, 5.000], ["M9", 239.733, 7.000], ["M9", 239.733, 9.000], ["M9", 239.733, 11.000], ["M9", 239.733, 13.000], ["M9", 239.733, 15.000], ["M9", 299.733, 15.950], ["M9", 299.733, 17.950], ["M9", 299.733, 19.950], ["M9", 299.733, 21.950], ["M9", 299.733, 23.950], ["M9", 299.733, 25.950], ["M9", 299.733, 27.950], ["M9", 299.733, 29.950], ["M9", 293.733, 15.950], ["M9", 293.733, 17.950], ["M9", 293.733, 19.950], ["M9", 293.733, 21.950], ["M9", 293.733, 23.950], ["M9", 293.733, 25.950], ["M9", 293.733, 27.950], ["M9", 293.733, 29.950], ["M9", 287.733, 15.950], ["M9", 287.733, 17.950], ["M9", 287.733, 19.950], ["M9", 287.733, 21.950], ["M9", 287.733, 23.950], ["M9", 287.733, 25.950], ["M9", 287.733, 27.950], ["M9", 287.733, 29.950], ["M9", 347.733, 1.000], ["M9", 347.733, 3.000], ["M9", 347.733, 5.000], ["M9", 347.733, 7.000], ["M9", 347.733, 9.000], ["M9", 347.733, 11.000], ["M9", 347.733, 13.000], ["M9", 347.733, 15.000], ["M9", 341.733, 1.000], ["M9", 341.733, 3.000], ["M9", 341.733, 5.000], ["M9", 341.733, 7.000], ["M9", 341.733, 9.000], ["M9", 341.733, 11.000], ["M9", 341.733, 13.000], ["M9", 341.733, 15.000], ["M9", 335.733, 1.000], ["M9", 335.733, 3.000], ["M9", 335.733, 5.000], ["M9", 335.733, 7.000], ["M9", 335.733, 9.000], ["M9", 335.733, 11.000], ["M9", 335.733, 13.000], ["M9", 335.733, 15.000], ["M9", 59.517, 62.570], ["M9", 59.517, 64.570], ["M9", 59.517, 66.570], ["M9", 59.517, 68.570], ["M9", 59.517, 70.570], ["M9", 59.517, 72.570], ["M9", 59.517, 74.570], ["M9", 59.517, 76.570], ["M9", 53.517, 62.570], ["M9", 53.517, 64.570], ["M9", 53.517, 66.570], ["M9", 53.517, 68.570], ["M9", 53.517, 70.570], ["M9", 53.517, 72.570], ["M9", 53.517, 74.570], ["M9", 53.517, 76.570], ["M9", 47.517, 62.570], ["M9", 47.517, 64.570], ["M9", 47.517, 66.570], ["M9", 47.517, 68.570], ["M9", 47.517, 70.570], ["M9", 47.517, 72.570], ["M9", 47.517, 74.570], ["M9", 47.517, 76.570], ["M9", 107.517, 62.570], ["M9", 107.517, 64.570], ["M9", 107.517, 66.570], ["M9", 107.517, 68.570], ["M9", 107.517, 70.570], ["M9", 107.517, 72.570], ["M9", 107.517, 74.570], ["M9", 107.517, 76.570], ["M9", 101.517, 62.570], ["M9", 101.517, 64.570], ["M9", 101.517, 66.570], ["M9", 101.517, 68.570], ["M9", 101.517, 70.570], ["M9", 101.517, 72.570], ["M9", 101.517, 74.570], ["M9", 101.517, 76.570], ["M9", 95.517, 62.570], ["M9", 95.517, 64.570], ["M9", 95.517, 66.570], ["M9", 95.517, 68.570], ["M9", 95.517, 70.570], ["M9", 95.517, 72.570], ["M9", 95.517, 74.570], ["M9", 95.517, 76.570], ["M9", 161.517, 62.570], ["M9", 161.517, 64.570], ["M9", 161.517, 66.570], ["M9", 161.517, 68.570], ["M9", 161.517, 70.570], ["M9", 161.517, 72.570], ["M9", 161.517, 74.570], ["M9", 161.517, 76.570], ["M9", 155.517, 62.570], ["M9", 155.517, 64.570], ["M9", 155.517, 66.570], ["M9", 155.517, 68.570], ["M9", 155.517, 70.570], ["M9", 155.517, 72.570], ["M9", 155.517, 74.570], ["M9", 155.517, 76.570], ["M9", 149.517, 62.570], ["M9", 149.517, 64.570], ["M9", 149.517, 66.570], ["M9", 149.517, 68.570], ["M9", 149.517, 70.570], ["M9", 149.517, 72.570], ["M9", 149.517, 74.570], ["M9", 149.517, 76.570], ["M9", 221.733, 62.570], ["M9", 221.733, 64.570], ["M9", 221.733, 66.570], ["M9", 221.733, 68.570], ["M9", 221.733, 70.570], ["M9", 221.733, 72.570], ["M9", 221.733, 74.570], ["M9", 221.733, 76.570], ["M9", 215.733, 62.570], ["M9", 215.733, 64.570], ["M9", 215.733, 66.570], ["M9", 215.733, 68.570], ["M9", 215.733, 70.570], ["M9", 215.733, 72.570], ["M9", 215.733, 74.570], ["M9", 215.733, 76.570], ["M9", 209.733, 62.570], ["M9", 209.733, 64.570], ["M9", 209.733, 66.570], ["M9", 209.733, 68.570], ["M9", 209.733, 70.570], ["M9", 209.733, 72.570], ["M9", 209.733, 74.570], ["M9", 209.733, 76.570], ["M9", 275.733, 62.570], ["M9", 275.733, 64.570], ["M9", 275.733, 66.570], ["M9", 275.733, 68.570], ["M9", 275.733, 70.570], ["M9", 275.733, 72.570], ["M9", 275.733, 74.570], ["M9", 275.733, 76.570], ["M9", 269.733, 62.570], ["M9", 269.733, 64.570], ["M9", 269.733, 66.570], ["M9", 269.733, 68.570], ["M9", 269.733, 70.570], ["M9", 269.733, 72.570], ["M9", 269.733, 74.570], ["M9", 269.733, 76.570], ["M9", 263.733, 62.570], ["M9", 263.733, 64.570], ["M9", 263.733, 66.570], ["M9", 263.733, 68.570], ["M9", 263.733, 70.570], ["M9", 263.733, 72.570], ["M9", 263.733, 74.570], ["M9", 263.733, 76.570], ["M9", 323.733, 62.570], ["M9", 323.733, 64.570], ["M9", 323.733, 66.570], ["M9", 323.733, 68.570], ["M9", 323.733, 70.570], ["M9", 323.733, 72.570], ["M9", 323.733, 74.570], ["M9", 323.733, 76.570], ["M9", 317.733, 62.570], ["M9", 317.733, 64.570], ["M9", 317.733, 66.570], ["M9", 317.733, 68.570], ["M9", 317.733, 70.570], ["M9", 317.733, 72.570], ["M9", 317.733, 74.570], ["M9", 317.733, 76.570], ["M9", 311.733, 62.570], ["M9", 311.733, 64.570], ["M9", 311.733, 66.570], ["M9", 311.733, 68.570], ["M9", 311.733, 70.570], ["M9", 311.733, 72.570], ["M9", 311.733, 74.570], ["M9", 311.733, 76.570], ["M9", 35.517, 109.190], ["M9", 35.517, 111.190], ["M9", 35.517, 113.190], ["M9", 35.517, 115.190], ["M9", 35.517, 117.190], ["M9", 35.517, 119.190], ["M9", 35.517, 121.190], ["M9", 35.517, 123.190], ["M9", 29.517, 109.190], ["M9", 29.517, 111.190], ["M9", 29.517, 113.190], ["M9", 29.517, 115.190], ["M9", 29.517, 117.190], ["M9", 29.517, 119.190], ["M9", 29.517, 121.190], ["M9", 29.517, 123.190], ["M9", 23.517, 109.190], ["M9", 23.517, 111.190], ["M9", 23.517, 113.190], ["M9", 23.517, 115.190], ["M9", 23.517, 117.190], ["M9", 23.517, 119.190], ["M9", 23.517, 121.190], ["M9", 23.517, 123.190], ["M9", 83.517, 109.190], ["M9", 83.517, 111.190], ["M9", 83.517, 113.190], ["M9", 83.517, 115.190], ["M9", 83.517, 117.190], ["M9", 83.517, 119.190], ["M9", 83.517, 121.190], ["M9", 83.517, 123.190], ["M9", 77.517, 109.190], ["M9", 77.517, 111.190], ["M9", 77.517, 113.190], ["M9", 77.517, 115.190], ["M9", 77.517, 117.190], ["M9", 77.517, 119.190], ["M9", 77.517, 121.190], ["M9", 77.517, 123.190], ["M9", 71.517, 109.190], ["M9", 71.517, 111.190], ["M9", 71.517, 113.190], ["M9", 71.517, 115.190], ["M9", 71.517, 117.190], ["M9", 71.517, 119.190], ["M9", 71.517, 121.190], ["M9", 71.517, 123.190], ["M9", 131.517, 109.190], ["M9", 131.517, 111.190], ["M9", 131.517, 113.190], ["M9", 131.517, 115.190], ["M9", 131.517, 117.190], ["M9", 131.517, 119.190], ["M9", 131.517, 121.190], ["M9", 131.517, 123.190], ["M9", 125.517, 109.190], ["M9", 125.517, 111.190], ["M9", 125.517, 113.190], ["M9", 125.517, 115.190], ["M9", 125.517, 117.190], ["M9", 125.517, 119.190], ["M9", 125.517, 121.190], ["M9", 125.517, 123.190], ["M9", 191.733, 109.190], ["M9", 191.733, 111.190], ["M9", 191.733, 113.190], ["M9", 191.733, 115.190], ["M9", 191.733, 117.190], ["M9", 191.733, 119.190], ["M9", 191.733, 121.190], ["M9", 191.733, 123.190], ["M9", 185.517, 109.190], ["M9", 185.517, 111.190], ["M9", 185.517, 113.190], ["M9", 185.517, 115.190], ["M9", 185.517, 117.190], ["M9", 185.517, 119.190], ["M9", 185.517, 121.190], ["M9", 185.517, 123.190], ["M9", 179.517, 109.190], ["M9", 179.517, 111.190], ["M9", 179.517, 113.190], ["M9", 179.517, 115.190], ["M9", 179.517, 117.190], ["M9", 179.517, 119.190], ["M9", 179.517, 121.190], ["M9", 179.517, 123.190], ["M9", 245.733, 109.190], ["M9", 245.733, 111.190], ["M9", 245.733, 113.190], ["M9", 245.733, 115.190], ["M9", 245.733, 117.190], ["M9", 245.733, 119.190], ["M9", 245.733, 121.190], ["M9", 245.733, 123.190], ["M9", 239.733, 109.190], ["M9", 239.733, 111.190], ["M9", 239.733, 113.190], ["M9", 239.733, 115.190], ["M9", 239.733, 117.190], ["M9", 239.733, 119.190], ["M9", 239.733, 121.190], ["M9", 239.733, 123.190], ["M9", 299.733, 109.190], ["M9", 299.733, 111.190], ["M9", 299.733, 113.190], ["M9", 299.733, 115.190], ["M9", 299.733, 117.190], ["M9", 299.733, 119.190], ["M9", 299.733, 121.190], ["M9", 299.733, 123.190], ["M9", 293.733, 109.190], ["M9", 293.733, 111.190], ["M9", 293.733, 113.190], ["M9", 293.733, 115.190], ["M9", 293.733, 117.190], ["M9", 293.733, 119.190], ["M9", 293.733, 121.190], ["M9", 293.733, 123.190], ["M9", 287.733, 109.190], ["M9", 287.733, 111.190], ["M9", 287.733, 113.190], ["M9", 287.733, 115.190], ["M9", 287.733, 117.190], ["M9", 287.733, 119.190], ["M9", 287.733, 121.190], ["M9", 287.733, 123.190], ["M9", 347.733, 109.190], ["M9", 347.733, 111.190], ["M9", 347.733, 113.190], ["M9", 347.733, 115.190], ["M9", 347.733, 117.190], ["M9", 347.733, 119.190], ["M9", 347.733, 121.190], ["M9", 347.733, 123.190], ["M9", 341.733, 109.190], ["M9", 341.733, 111.190], ["M9", 341.733, 113.190], ["M9", 341.733, 115.190], ["M9", 341.733, 117.190], ["M9", 341.733, 119.190], ["M9", 341.733, 121.190], ["M9", 341.733, 123.190], ["M9", 335.733, 109.190], ["M9", 335.733, 111.190], ["M9", 335.733, 113.190], ["M9", 335.733, 115.190], ["M9", 335.733, 117.190], ["M9", 335.733, 119.190], ["M9", 335.733, 121.190], ["M9", 335.733, 123.190], ["M9", 59.517, 170.760], ["M9", 59.517, 172.760], ["M9", 59.517, 174.760], ["M9", 59.517, 176.760], ["M9", 59.517, 178.760], ["M9", 59.517, 180.760], ["M9", 59.517, 182.760], ["M9", 59.517, 184.760], ["M9", 53.517, 170.760], ["M9", 53.517, 172.760], ["M9", 53.517, 174.760], ["M9", 53.517, 176.760], ["M9", 53.517, 178.760], ["M9", 53.517, 180.760], ["M9", 53.517, 182.760], ["M9", 53.517, 184.760], ["M9", 47.517, 170.760], ["M9", 47.517, 172.760], ["M9", 47.517, 174.760], ["M9", 47.517, 176.760], ["M9", 47.517, 178.760], ["M9", 47.517, 180.760], ["M9", 47.517, 182.760], ["M9", 47.517, 184.760], ["M9", 107.517, 155.810], ["M9", 107.517, 157.810], ["M9", 107.517, 159.810], ["M9", 107.517, 161.810], ["M9", 107.517, 163.810], ["M9", 107.517, 165.810], ["M9", 107.517, 167.810], ["M9", 107.517, 169.810], ["M9", 101.517, 155.810], ["M9", 101.517, 157.810], ["M9", 101.517, 159.810], ["M9", 101.517, 161.810], ["M9", 101.517, 163.810], ["M9", 101.517, 165.810], ["M9", 101.517, 167.810], ["M9", 101.517, 169.810], ["M9", 95.517, 155.810], ["M9", 95.517, 157.810], ["M9", 95.517, 159.810], ["M9", 95.517, 161.810], ["M9", 95.517, 163.810], ["M9", 95.517, 165.810], ["M9", 95.517, 167.810], ["M9", 95.517, 169.810], ["M9", 161.517, 170.760], ["M9", 161.517, 172.760], ["M9", 161.517, 174.760], ["M9", 161.517, 176.760], ["M9", 161.517, 178.760], ["M9", 161.517, 180.760], ["M9", 161.517, 182.760], ["M9", 161.517, 184.760], ["M9", 155.517, 170.760], ["M9", 155.517, 172.760], ["M9", 155.517, 174.760], ["M9", 155.517, 176.760], ["M9", 155.517, 178.760], ["M9", 155.517, 180.760], ["M9", 155.517, 182.760], ["M9", 155.517, 184.760], ["M9", 149.517, 170.760], ["M9", 149.517, 172.760], ["M9", 149.517, 174.760], ["M9", 149.517, 176.760], ["M9", 149.517, 178.760], ["M9", 149.517, 180.760], ["M9", 149.517, 182.760], ["M9", 149.517, 184.760], ["M9", 221.733, 170.760], ["M9", 221.733, 172.760], ["M9", 221.733, 174.760], ["M9", 221.733, 176.760], ["M9", 221.733, 178.760], ["M9", 221.733, 180.760], ["M9", 221.733, 182.760], ["M9", 221.733, 184.760], ["M9", 215.733, 170.760], ["M9", 215.733, 172.760], ["M9", 215.733, 174.760], ["M9", 215.733, 176.760], ["M9", 215.733, 178.760], ["M9", 215.733, 180.760], ["M9", 215.733, 182.760], ["M9", 215.733, 184.760], ["M9", 209.733, 170.760], ["M9", 209.733, 172.760], ["M9", 209.733, 174.760], ["M9", 209.733, 176.760], ["M9", 209.733, 178.760], ["M9", 209.733, 180.760], ["M9", 209.733, 182.760], ["M9", 209.733, 184.760], ["M9", 275.733, 155.810], ["M9", 275.733, 157.810], ["M9", 275.733, 159.810], ["M9", 275.733, 161.810], ["M9", 275.733, 163.810], ["M9", 275.733, 165.810], ["M9", 275.733, 167.810], ["M9", 275.733, 169.810], ["M9", 269.733, 155.810], ["M9", 269.733, 157.810], ["M9", 269.733, 159.810], ["M9", 269.733, 161.810], ["M9", 269.733, 163.810], ["M9", 269.733, 165.810], ["M9", 269.733, 167.810], ["M9", 269.733, 169.810], ["M9", 263.733, 155.810], ["M9", 263.733, 157.810], ["M9", 263.733, 159.810], ["M9", 263.733, 161.810], ["M9", 263.733, 163.810], ["M9", 263.733, 165.810], ["M9", 263.733, 167.810], ["M9", 263.733, 169.810], ["M9", 323.733, 170.760], ["M9", 323.733, 172.760], ["M9", 323.733, 174.760], ["M9", 323.733, 176.760], ["M9", 323.733, 178.760], ["M9", 323.733, 180.760], ["M9", 323.733, 182.760], ["M9", 323.733, 184.760], ["M9", 317.733, 170.760], ["M9", 317.733, 172.760], ["M9", 317.733, 174.760], ["M9", 317.733, 176.760], ["M9", 317.733, 178.760], ["M9", 317.733, 180.760], ["M9", 317.733, 182.760], ["M9", 317.733, 184.760], ["M9", 311.733, 170.760], ["M9", 311.733, 172.760], ["M9", 311.733, 174.760], ["M9", 311.733, 176.760], ["M9", 311.733, 178.760], ["M9", 311.733, 180.760], ["M9", 311.733, 182.760], ["M9", 311.733, 184.760]]
sources.VSS = [["M9", 56.517, 1.000], ["M9", 56.517, 3.000], ["M9", 56.517, 5.000], ["M9", 56.517, 7.000], ["M9", 56.517, 9.000], ["M9", 56.517, 11.000], ["M9", 56.517, 13.000], ["M9", 56.517, 15.000], ["M9", 50.517, 1.000], ["M9", 50.517, 3.000], ["M9", 50.517, 5.000], ["M9", 50.517, 7.000], ["M9", 50.517, 9.000], ["M9", 50.517, 11.000], ["M9", 50.517, 13.000], ["M9", 50.517, 15.000], ["M9", 110.517, 15.950], ["M9", 110.517, 17.950], ["M9", 110.517, 19.950], ["M9", 110.517, 21.950], ["M9", 110.517, 23.950], ["M9", 110.517, 25.950], ["M9", 110.517, 27.950], ["M9", 110.517, 29.950], ["M9", 104.517, 15.950], ["M9", 104.517, 17.950], ["M9", 104.517, 19.950], ["M9", 104.517, 21.950], ["M9", 104.517, 23.950], ["M9", 104.517, 25.950], ["M9", 104.517, 27.950], ["M9", 104.517, 29.950], ["M9", 98.517, 15.950], ["M9", 98.517, 17.950], ["M9", 98.517, 19.950], ["M9", 98.517, 21.950], ["M9", 98.517, 23.950], ["M9", 98.517, 25.950], ["M9", 98.517, 27.950], ["M9", 98.517, 29.950], ["M9", 158.517, 1.000], ["M9", 158.517, 3.000], ["M9", 158.517, 5.000], ["M9", 158.517, 7.000], ["M9", 158.517, 9.000], ["M9", 158.517, 11.000], ["M9", 158.517, 13.000], ["M9", 158.517, 15.000], ["M9", 152.517, 1.000], ["M9", 152.517, 3.000], ["M9", 152.517, 5.000], ["M9", 152.517, 7.000], ["M9", 152.517, 9.000], ["M9", 152.517, 11.000], ["M9", 152.517, 13.000], ["M9", 152.517, 15.000], ["M9", 146.517, 1.000], ["M9", 146.517, 3.000], ["M9", 146.517, 5.000], ["M9", 146.517, 7.000], ["M9", 146.517, 9.000], ["M9", 146.517, 11.000], ["M9", 146.517, 13.000], ["M9", 146.517, 15.000], ["M9", 224.733, 1.000], ["M9", 224.733, 3.000], ["M9", 224.733, 5.000], ["M9", 224.733, 7.000], ["M9", 224.733, 9.000], ["M9", 224.733, 11.000], ["M9", 224.733, 13.000], ["M9", 224.733, 15.000], ["M9", 218.733, 1.000], ["M9", 218.733, 3.000], ["M9", 218.733, 5.000], ["M9", 218.733, 7.000], ["M9", 218.733, 9.000], ["M9", 218.733, 11.000], ["M9", 218.733, 13.000], ["M9", 218.733, 15.000], ["M9", 212.733, 1.000], ["M9", 212.733, 3.000], ["M9", 212.733, 5.000], ["M9", 212.733, 7.000], ["M9", 212.733, 9.000], ["M9", 212.733, 11.000], ["M9", 212.733, 13.000], ["M9", 212.733, 15.000], ["M9", 272.733, 15.950], ["M9", 272.733, 17.950], ["M9", 272.733, 19.950], ["M9", 272.733, 21.950], ["M9", 272.733, 23.950], ["M9", 272.733, 25.950], ["M9", 272.733, 27.950], ["M9", 272.733, 29.950], ["M9", 266.733, 15.950], ["M9", 266.733, 17.950], ["M9", 266.733, 19.950], ["M9", 266.733, 21.950], ["M9", 266.733, 23.950], ["M9", 266.733, 25.950], ["M9", 266.733, 27.950], ["M9", 266.733, 29.950], ["M9", 260.733, 15.950], ["M9", 260.733, 17.950], ["M9", 260.733, 19.950], ["M9", 260.733, 21.950], ["M9", 260.733, 23.950], ["M9", 260.733, 25.950], ["M9", 260.733, 27.950], ["M9", 260.733, 29.950], ["M9", 320.733, 1.000], ["M9", 320.733, 3.000], ["M9", 320.733, 5.000], ["M9", 320.733, 7.000], ["M9", 320.733, 9.000], ["M9", 320.733, 11.000], ["M9", 320.733, 13.000], ["M9", 320.733, 15.000], ["M9", 314.733, 1.000], ["M9", 314.733, 3.000], ["M9", 314.733, 5.000], ["M9", 314.733, 7.000], ["M9", 314.733, 9.000], ["M9", 314.733, 11.000], ["M9", 314.733, 13.000], ["M9", 314.733, 15.000], ["M9", 32.517, 62.570], ["M9", 32.517, 64.570], ["M9", 32.517, 66.570], ["M9", 32.517, 68.570], ["M9", 32.517, 70.570], ["M9", 32.517, 72.570], ["M9", 32.517, 74.570], ["M9", 32.517, 76.570], ["M9", 26.517, 62.570], ["M9", 26.517, 64.570], ["M9", 26.517, 66.570], ["M9", 26.517, 68.570], ["M9", 26.517, 70.570], ["M9", 26.517, 72.570], ["M9", 26.517, 74.570], ["M9", 26.517, 76.570], ["M9", 20.517, 62.570], ["M9", 20.517, 64.570], ["M9", 20.517, 66.570], ["M9", 20.517, 68.570], ["M9", 20.517, 70.570], ["M9", 20.517, 72.570], ["M9", 20.517, 74.570], ["M9", 20.517, 76.570], ["M9", 86.517, 62.570], ["M9", 86.517, 64.570], ["M9", 86.517, 66.570], ["M9", 86.517, 68.570], ["M9", 86.517, 70.570], ["M9", 86.517, 72.570], ["M9", 86.517, 74.570], ["M9", 86.517, 76.570], ["M9", 80.517, 62.570], ["M9", 80.517, 64.570], ["M9", 80.517, 66.570], ["M9", 80.517, 68.570], ["M9", 80.517, 70.570], ["M9", 80.517, 72.570], ["M9", 80.517, 74.570], ["M9", 80.517, 76.570], ["M9", 74.517, 62.570], ["M9", 74.517, 64.570], ["M9", 74.517, 66.570], ["M9", 74.517, 68.570], ["M9", 74.517, 70.570], ["M9", 74.517, 72.570], ["M9", 74.517, 74.570], ["M9", 74.517, 76.570], ["M9", 134.517, 62.570], ["M9", 134.517, 64.570], ["M9", 134.517, 66.570], ["M9", 134.517, 68.570], ["M9", 134.517, 70.570], ["M9", 134.517, 72.570], ["M9", 134.517, 74.570], ["M9", 134.517, 76.570], ["M9", 128.517, 62.570], ["M9", 128.517, 64.570], ["M9", 128.517, 66.570], ["M9", 128.517, 68.570], ["M9", 128.517, 70.570], ["M9", 128.517, 72.570], ["M9", 128.517, 74.570], ["M9", 128.517, 76.570], ["M9", 122.517, 62.570], ["M9", 122.517, 64.570], ["M9", 122.517, 66.570], ["M9", 122.517, 68.570], ["M9", 122.517, 70.570], ["M9", 122.517, 72.570], ["M9", 122.517, 74.570], ["M9", 122.517, 76.570], ["M9", 182.517, 62.570], ["M9", 182.517, 64.570], ["M9", 182.517, 66.570], ["M9", 182.517, 68.570], ["M9", 182.517, 70.570], ["M9", 182.517, 72.570], ["M9", 182.517, 74.570], ["M9", 182.517, 76.570], ["M9", 248.733, 62.570], ["M9", 248.733, 64.570], ["M9", 248.733, 66.570], ["M9", 248.733, 68.570], ["M9", 248.733, 70.570], ["M9", 248.733, 72.570], ["M9", 248.733, 74.570], ["M9", 248.733, 76.570], ["M9", 242.733, 62.570], ["M9", 242.733, 64.570], ["M9", 242.733, 66.570], ["M9", 242.733, 68.570], ["M9", 242.733, 70.570], ["M9", 242.733, 72.570], ["M9", 242.733, 74.570], ["M9", 242.733, 76.570], ["M9", 236.733, 62.570], ["M9", 236.733, 64.570], ["M9", 236.733, 66.570], ["M9", 236.733, 68.570], ["M9", 236.733, 70.570], ["M9", 236.733, 72.570], ["M9", 236.733, 74.570], ["M9", 236.733, 76.570], ["M9", 296.733, 62.570], ["M9", 296.733, 64.570], ["M9", 296.733, 66.570], ["M9", 296.733, 68.570], ["M9", 296.733, 70.570], ["M9", 296.733, 72.570], ["M9", 296.733, 74.570], ["M9", 296.733, 76.570], ["M9", 290.733, 62.570], ["M9", 290.733, 64.570], ["M9", 290.733, 66.570], ["M9", 290.733, 68.570], ["M9", 290.733, 70.570], ["M9", 290.733, 72.570], ["M9", 290.733, 74.570], ["M9", 290.733, 76.570], ["M9", 284.733, 62.570], ["M9", 284.733, 64.570], ["M9", 284.733, 66.570], ["M9", 284.733, 68.570], ["M9", 284.733, 70.570], ["M9", 284.733, 72.570], ["M9", 284.733, 74.570], ["M9", 284.733, 76.570], ["M9", 350.733, 62.570], ["M9", 350.733, 64.570], ["M9", 350.733, 66.570], ["M9", 350.733, 68.570], ["M9", 350.733, 70.570], ["M9", 350.733, 72.570], ["M9", 350.733, 74.570], ["M9", 350.733, 76.570], ["M9", 344.733, 62.570], ["M9", 344.733, 64.570], ["M9", 344.733, 66.570], ["M9", 344.733, 68.570], ["M9", 344.733, 70.570], ["M9", 344.733, 72.570], ["M9", 344.733, 74.570], ["M9", 344.733, 76.570], ["M9", 338.733, 62.570], ["M9", 338.733, 64.570], ["M9", 338.733, 66.570], ["M9", 338.733, 68.570], ["M9", 338.733, 70.570], ["M9", 338.733, 72.570], ["M9", 338.733, 74.570], ["M9", 338.733, 76.570], ["M9", 56.517, 109.190], ["M9", 56.517, 111.190], ["M9", 56.517, 113.190], ["M9", 56.517, 115.190], ["M9", 56.517, 117.190], ["M9", 56.517, 119.190], ["M9", 56.517, 121.190], ["M9", 56.517, 123.190], ["M9", 50.517, 109.190], ["M9", 50.517, 111.190], ["M9", 50.517, 113.190], ["M9", 50.517, 115.190], ["M9", 50.517, 117.190], ["M9", 50.517, 119.190], ["M9", 50.517, 121.190], ["M9", 50.517, 123.190], ["M9", 110.517, 109.190], ["M9", 110.517, 111.190], ["M9", 110.517, 113.190], ["M9", 110.517, 115.190], ["M9", 110.517, 117.190], ["M9", 110.517, 119.190], ["M9", 110.517, 121.190], ["M9", 110.517, 123.190], ["M9", 104.517, 109.190], ["M9", 104.517, 111.190], ["M9", 104.517, 113.190], ["M9", 104.517, 115.190], ["M9", 104.517, 117.190], ["M9", 104.517, 119.190], ["M9", 104.517, 121.190], ["M9", 104.517, 123.190], ["M9", 98.517, 109.190], ["M9", 98.517, 111.190], ["M9", 98.517, 113.190], ["M9", 98.517, 115.190], ["M9", 98.517, 117.190], ["M9", 98.517, 119.190], ["M9", 98.517, 121.190], ["M9", 98.517, 123.190], ["M9", 158.517, 109.190], ["M9", 158.517, 111.190], ["M9", 158.517, 113.190], ["M9", 158.517, 115.190], ["M9", 158.517, 117.190], ["M9", 158.517, 119.190], ["M9", 158.517, 121.190], ["M9", 158.517, 123.190], ["M9", 152.517, 109.190], ["M9", 152.517, 111.190], ["M9", 152.517, 113.190], ["M9", 152.517, 115.190], ["M9", 152.517, 117.190], ["M9", 152.517, 119.190], ["M9", 152.517, 121.190], ["M9", 152.517, 123.190], ["M9", 146.517, 109.190], ["M9", 146.517, 111.190], ["M9", 146.517, 113.190], ["M9", 146.517, 115.190], ["M9", 146.517, 117.190], ["M9", 146.517, 119.190], ["M9", 146.517, 121.190], ["M9", 146.517, 123.190], ["M9", 224.733, 109.190], ["M9", 224.733, 111.190], ["M9", 224.733, 113.190], ["M9", 224.733, 115.190], ["M9", 224.733, 117.190], ["M9", 224.733, 119.190], ["M9", 224.733, 121.190], ["M9", 224.733, 123.190], ["M9", 218.733, 109.190], ["M9", 218.733, 111.190], ["M9", 218.733, 113.190], ["M9", 218.733, 115.190], ["M9", 218.733, 117.190], ["M9", 218.733, 119.190], ["M9", 218.733, 121.190], ["M9", 218.733, 123.190], ["M9", 212.733, 109.190], ["M9", 212.733, 111.190], ["M9", 212.733, 113.190], ["M9", 212.733, 115.190], ["M9", 212.733, 117.190], ["M9", 212.733, 119.190], ["M9", 212.733, 121.190], ["M9", 212.733, 123.190], ["M9", 272.733, 109.190], ["M9", 272.733, 111.190], ["M9", 272.733, 113.190], ["M9", 272.733, 115.190], ["M9", 272.733, 117.190], ["M9", 272.733, 119.190], ["M9", 272.733, 121.190], ["M9", 272.733, 123.190], ["M9", 266.733, 109.190], ["M9", 266.733, 111.190], ["M9", 266.733, 113.190], ["M9", 266.733, 115.190], ["M9", 266.733, 117.190], ["M9", 266.733, 119.190], ["M9", 266.733, 121.190], ["M9", 266.733, 123.190], ["M9", 260.733, 109.190], ["M9", 260.733, 111.190], ["M9", 260.733, 113.190], ["M9", 260.733, 115.190], ["M9", 260.733, 117.190], ["M9", 260.733, 119.190], ["M9", 260.733, 121.190], ["M9", 260.733, 123.190], ["M9", 320.733, 109.190], ["M9", 320.733, 111.190], ["M9", 320.733, 113.190], ["M9", 320.733, 115.190], ["M9", 320.733, 117.190], ["M9", 320.733, 119.190], ["M9", 320.733, 121.190], ["M9", 320.733, 123.190], ["M9", 314.733, 109.190], ["M9", 314.733, 111.190], ["M9", 314.733, 113.190], ["M9", 314.733, 115.190], ["M9", 314.733, 117.190], ["M9", 314.733, 119.190], ["M9", 314.733, 121.190], ["M9", 314.733, 123.190], ["M9", 32.517, 170.760], ["M9", 32.517, 172.760], ["M9", 32.517, 174.760], ["M9", 32.517, 176.760], ["M9", 32.517, 178.760], ["M9", 32.517, 180.760], ["M9", 32.517, 182.760], ["M9", 32.517, 184.760], ["M9", 26.517, 170.760], ["M9", 26.517, 172.760], ["M9", 26.517, 174.760], ["M9", 26.517, 176.760], ["M9", 26.517, 178.760], ["M9", 26.517, 180.760], ["M9", 26.517, 182.760], ["M9", 26.517, 184.760], ["M9", 20.517, 170.760], ["M9", 20.517, 172.760], ["M9", 20.517, 174.760], ["M9", 20.517, 176.760], ["M9", 20.517, 178.760], ["M9", 20.517, 180.760], ["M9", 20.517, 182.760], ["M9", 20.517, 184.760], ["M9", 86.517, 155.810], ["M9", 86.517, 157.810], ["M9", 86.517, 159.810], ["M9", 86.517, 161.810], ["M9", 86.517, 163.810], ["M9", 86.517, 165.810], ["M9", 86.517, 167.810], ["M9", 86.517, 169.810], ["M9", 80.517, 155.810], ["M9", 80.517, 157.810], ["M9", 80.517, 159.810], ["M9", 80.517, 161.810], ["M9", 80.517, 163.810], ["M9", 80.517, 165.810], ["M9", 80.517, 167.810], ["M9", 80.517, 169.810], ["M9", 74.517, 155.810], ["M9", 74.517, 157.810], ["M9", 74.517, 159.810], ["M9", 74.517, 161.810], ["M9", 74.517, 163.810], ["M9", 74.517, 165.810], ["M9", 74.517, 167.810], ["M9", 74.517, 169.810], ["M9", 134.517, 170.760], ["M9", 134.517, 172.760], ["M9", 134.517, 174.760], ["M9", 134.517, 176.760], ["M9", 134.517, 178.760], ["M9", 134.517, 180.760], ["M9", 134.517, 182.760], ["M9", 134.517, 184.760], ["M9", 128.517, 170.760], ["M9", 128.517, 172.760], ["M9", 128.517, 174.760], ["M9", 128.517, 176.760], ["M9", 128.517, 178.760], ["M9", 128.517, 180.760], ["M9", 128.517, 182.760], ["M9", 128.517, 184.760], ["M9", 122.517, 170.760], ["M9", 122.517, 172.760], ["M9", 122.517, 174.760], ["M9", 122.517, 176.760], ["M9", 122.517, 178.760], ["M9", 122.517, 180.760], ["M9", 122.517, 182.760], ["M9", 122.517, 184.760], ["M9", 182.517, 170.760], ["M9", 182.517, 172.760], ["M9", 182.517, 174.760], ["M9", 182.517, 176.760], ["M9", 182.517, 178.760], ["M9", 182.517, 180.760], ["M9", 182.517, 182.760], ["M9", 182.517, 184.760], ["M9", 248.733, 170.760], ["M9", 248.733, 172.760], ["M9", 248.733, 174.760], ["M9", 248.733, 176.760], ["M9", 248.733, 178.760], ["M9", 248.733, 180.760], ["M9", 248.733, 182.760], ["M9", 248.733, 184.760], ["M9", 242.733, 170.760], ["M9", 242.733, 172.760], ["M9", 242.733, 174.760], ["M9", 242.733, 176.760], ["M9", 242.733, 178.760], ["M9", 242.733, 180.760], ["M9", 242.733, 182.760], ["M9", 242.733, 184.760], ["M9", 236.733, 170.760], ["M9", 236.733, 172.760], ["M9", 236.733, 174.760], ["M9", 236.733, 176.760], ["M9", 236.733, 178.760], ["M9", 236.733, 180.760], ["M9", 236.733, 182.760], ["M9", 236.733, 184.760], ["M9", 296.733, 155.810], ["M9", 296.733, 157.810], ["M9", 296.733, 159.810], ["M9", 296.733, 161.810], ["M9", 296.733, 163.810], ["M9", 296.733, 165.810], ["M9", 296.733, 167.810], ["M9", 296.733, 169.810], ["M9", 290.733, 155.810], ["M9", 290.733, 157.810], ["M9", 290.733, 159.810], ["M9", 290.733, 161.810], ["M9", 290.733, 163.810], ["M9", 290.733, 165.810], ["M9", 290.733, 167.810], ["M9", 290.733, 169.810], ["M9", 284.733, 155.810], ["M9", 284.733, 157.810], ["M9", 284.733, 159.810], ["M9", 284.733, 161.810], ["M9", 284.733, 163.810], ["M9", 284.733, 165.810], ["M9", 284.733, 167.810], ["M9", 284.733, 169.810], ["M9", 350.733, 170.760], ["M9", 350.733, 172.760], ["M9", 350.733, 174.760], ["M9", 350.733, 176.760], ["M9", 350.733, 178.760], ["M9", 350.733, 180.760], ["M9", 350.733, 182.760], ["M9", 350.733, 184.760], ["M9", 344.733, 170.760], ["M9", 344.733, 172.760], ["M9", 344.733, 174.760], ["M9", 344.733, 176.760], ["M9", 344.733, 178.760], ["M9", 344.733, 180.760], ["M9", 344.733, 182.760], ["M9", 344.733, 184.760], ["M9", 338.733, 170.760], ["M9", 338.733, 172.760], ["M9", 338.733, 174.760], ["M9", 338.733, 176.760], ["M9", 338.733, 178.760], ["M9", 338.733, 180.760], ["M9", 338.733, 182.760], ["M9", 338.733, 184.760]]
