.. Made by "make bond-pads" (flow/bond_pads.py) from the final DEF of each die; edit the generator.

.. csv-table:: Bond pad centres from the die's south-west corner, run 33
   :header-rows: 1
   :widths: 8 14 10 17 17 17 17

   Pin,Name,Side,"2262 um die, x (um)",y (um),"2144 um die, x (um)",y (um)
   1,IOVDD,West,105.0,1891.0,105.0,1777.0
   2,hit[0],West,105.0,1790.0,105.0,1683.0
   3,hit[1],West,105.0,1689.0,105.0,1589.0
   4,VDD,West,105.0,1587.0,105.0,1495.0
   5,hit[2],West,105.0,1486.0,105.0,1401.0
   6,hit[3],West,105.0,1384.0,105.0,1307.0
   7,IOVSS,West,105.0,1283.0,105.0,1213.0
   8,hit[4],West,105.0,1182.0,105.0,1119.0
   9,hit[5],West,105.0,1080.0,105.0,1025.0
   10,VSS,West,105.0,979.0,105.0,931.0
   11,hit[6],West,105.0,878.0,105.0,837.0
   12,hit[7],West,105.0,776.0,105.0,743.0
   13,IOVDD,West,105.0,675.0,105.0,649.0
   14,laser_fire,West,105.0,573.0,105.0,555.0
   15,laser_en,West,105.0,472.0,105.0,461.0
   16,IOVSS,West,105.0,371.0,105.0,367.0
   17,scan_in[0],South,371.0,105.0,367.0,105.0
   18,scan_in[1],South,472.0,105.0,461.0,105.0
   19,IOVDD,South,573.0,105.0,555.0,105.0
   20,scan_in[2],South,675.0,105.0,649.0,105.0
   21,scan_in[3],South,776.0,105.0,743.0,105.0
   22,VSS,South,878.0,105.0,837.0,105.0
   23,core_clk,South,979.0,105.0,931.0,105.0
   24,VDD,South,1080.0,105.0,1025.0,105.0
   25,rst_n,South,1182.0,105.0,1119.0,105.0
   26,shot_sync,South,1283.0,105.0,1213.0,105.0
   27,IOVSS,South,1384.0,105.0,1307.0,105.0
   28,test_mode,South,1486.0,105.0,1401.0,105.0
   29,scan_en,South,1587.0,105.0,1495.0,105.0
   30,VSS,South,1689.0,105.0,1589.0,105.0
   31,frame_done,South,1790.0,105.0,1683.0,105.0
   32,VDD,South,1891.0,105.0,1777.0,105.0
   33,IOVSS,East,2157.0,370.0,2039.0,365.0
   34,ul_data[0],East,2157.0,469.0,2039.0,455.0
   35,ul_data[1],East,2157.0,568.0,2039.0,544.0
   36,IOVDD,East,2157.0,667.0,2039.0,634.0
   37,ul_data[2],East,2157.0,766.0,2039.0,724.0
   38,ul_data[3],East,2157.0,865.0,2039.0,814.0
   39,ul_clk,East,2157.0,964.0,2039.0,903.0
   40,ul_frame,East,2157.0,1063.0,2039.0,993.0
   41,ul_data[4],East,2157.0,1162.0,2039.0,1083.0
   42,IOVSS,East,2157.0,1262.0,2039.0,1173.0
   43,ul_data[5],East,2157.0,1361.0,2039.0,1262.0
   44,ul_data[6],East,2157.0,1460.0,2039.0,1352.0
   45,ul_data[7],East,2157.0,1559.0,2039.0,1442.0
   46,IOVDD,East,2157.0,1658.0,2039.0,1531.0
   47,VSS,East,2157.0,1757.0,2039.0,1621.0
   48,VDD,East,2157.0,1856.0,2039.0,1711.0
   49,VSS,North,1891.0,2157.0,1777.0,2039.0
   50,VDD,North,1790.0,2157.0,1683.0,2039.0
   51,IOVSS,North,1689.0,2157.0,1589.0,2039.0
   52,VDD,North,1587.0,2157.0,1495.0,2039.0
   53,dl_data[3],North,1486.0,2157.0,1401.0,2039.0
   54,dl_data[2],North,1384.0,2157.0,1307.0,2039.0
   55,dl_clk,North,1283.0,2157.0,1213.0,2039.0
   56,dl_frame,North,1182.0,2157.0,1119.0,2039.0
   57,dl_data[1],North,1080.0,2157.0,1025.0,2039.0
   58,dl_data[0],North,979.0,2157.0,931.0,2039.0
   59,VSS,North,878.0,2157.0,837.0,2039.0
   60,scan_out[3],North,776.0,2157.0,743.0,2039.0
   61,scan_out[2],North,675.0,2157.0,649.0,2039.0
   62,IOVDD,North,573.0,2157.0,555.0,2039.0
   63,scan_out[1],North,472.0,2157.0,461.0,2039.0
   64,scan_out[0],North,371.0,2157.0,367.0,2039.0
