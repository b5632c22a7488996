# Written by scripts/feed_points.tcl (make feed-points): the crossings of the chip's
# TopMetal2 straps, each net every 200 um from 100 um, with the block's TopMetal1 straps.
[power]
sources.VDD = [
  ["TopMetal1", 16.92, 100.00],
  ["TopMetal1", 16.92, 300.00],
  ["TopMetal1", 61.00, 100.00],
  ["TopMetal1", 61.00, 300.00],
  ["TopMetal1", 61.00, 500.00],
  ["TopMetal1", 61.00, 700.00],
  ["TopMetal1", 61.00, 900.00],
  ["TopMetal1", 61.00, 1100.00],
  ["TopMetal1", 136.60, 100.00],
  ["TopMetal1", 136.60, 300.00],
  ["TopMetal1", 136.60, 500.00],
  ["TopMetal1", 136.60, 700.00],
  ["TopMetal1", 136.60, 900.00],
  ["TopMetal1", 136.60, 1100.00],
  ["TopMetal1", 212.20, 100.00],
  ["TopMetal1", 212.20, 300.00],
  ["TopMetal1", 212.20, 500.00],
  ["TopMetal1", 212.20, 700.00],
  ["TopMetal1", 212.20, 900.00],
  ["TopMetal1", 212.20, 1100.00],
  ["TopMetal1", 287.80, 100.00],
  ["TopMetal1", 287.80, 300.00],
  ["TopMetal1", 287.80, 500.00],
  ["TopMetal1", 287.80, 700.00],
  ["TopMetal1", 287.80, 900.00],
  ["TopMetal1", 287.80, 1100.00],
  ["TopMetal1", 363.40, 100.00],
  ["TopMetal1", 363.40, 300.00],
  ["TopMetal1", 363.40, 500.00],
  ["TopMetal1", 363.40, 700.00],
  ["TopMetal1", 363.40, 900.00],
  ["TopMetal1", 363.40, 1100.00],
  ["TopMetal1", 439.00, 100.00],
  ["TopMetal1", 439.00, 300.00],
  ["TopMetal1", 439.00, 500.00],
  ["TopMetal1", 439.00, 700.00],
  ["TopMetal1", 439.00, 900.00],
  ["TopMetal1", 439.00, 1100.00],
  ["TopMetal1", 514.60, 100.00],
  ["TopMetal1", 514.60, 300.00],
  ["TopMetal1", 514.60, 500.00],
  ["TopMetal1", 514.60, 700.00],
  ["TopMetal1", 514.60, 900.00],
  ["TopMetal1", 514.60, 1100.00],
  ["TopMetal1", 590.20, 100.00],
  ["TopMetal1", 590.20, 300.00],
  ["TopMetal1", 590.20, 500.00],
  ["TopMetal1", 590.20, 700.00],
  ["TopMetal1", 590.20, 900.00],
  ["TopMetal1", 590.20, 1100.00],
  ["TopMetal1", 665.80, 100.00],
  ["TopMetal1", 665.80, 300.00],
  ["TopMetal1", 665.80, 500.00],
  ["TopMetal1", 665.80, 700.00],
  ["TopMetal1", 665.80, 900.00],
  ["TopMetal1", 665.80, 1100.00],
  ["TopMetal1", 741.40, 100.00],
  ["TopMetal1", 741.40, 300.00],
  ["TopMetal1", 741.40, 500.00],
  ["TopMetal1", 741.40, 700.00],
  ["TopMetal1", 741.40, 900.00],
  ["TopMetal1", 741.40, 1100.00],
  ["TopMetal1", 817.00, 100.00],
  ["TopMetal1", 817.00, 300.00],
  ["TopMetal1", 817.00, 500.00],
  ["TopMetal1", 817.00, 700.00],
  ["TopMetal1", 817.00, 900.00],
  ["TopMetal1", 817.00, 1100.00],
  ["TopMetal1", 892.60, 100.00],
  ["TopMetal1", 892.60, 300.00],
  ["TopMetal1", 892.60, 500.00],
  ["TopMetal1", 892.60, 700.00],
  ["TopMetal1", 892.60, 900.00],
  ["TopMetal1", 892.60, 1100.00],
  ["TopMetal1", 968.20, 100.00],
  ["TopMetal1", 968.20, 300.00],
  ["TopMetal1", 968.20, 500.00],
  ["TopMetal1", 968.20, 700.00],
  ["TopMetal1", 968.20, 900.00],
  ["TopMetal1", 968.20, 1100.00],
  ["TopMetal1", 1043.80, 100.00],
  ["TopMetal1", 1043.80, 300.00],
  ["TopMetal1", 1043.80, 500.00],
  ["TopMetal1", 1043.80, 700.00],
  ["TopMetal1", 1043.80, 900.00],
  ["TopMetal1", 1043.80, 1100.00],
  ["TopMetal1", 1119.40, 100.00],
  ["TopMetal1", 1119.40, 300.00],
  ["TopMetal1", 1119.40, 500.00],
  ["TopMetal1", 1119.40, 700.00],
  ["TopMetal1", 1119.40, 900.00],
  ["TopMetal1", 1119.40, 1100.00],
  ["TopMetal1", 1195.00, 100.00],
  ["TopMetal1", 1195.00, 300.00],
  ["TopMetal1", 1195.00, 500.00],
  ["TopMetal1", 1195.00, 700.00],
  ["TopMetal1", 1195.00, 900.00],
  ["TopMetal1", 1195.00, 1100.00],
  ["TopMetal1", 1270.60, 100.00],
  ["TopMetal1", 1270.60, 300.00],
  ["TopMetal1", 1270.60, 500.00],
  ["TopMetal1", 1270.60, 700.00],
  ["TopMetal1", 1270.60, 900.00],
  ["TopMetal1", 1270.60, 1100.00],
  ["TopMetal1", 1346.20, 100.00],
  ["TopMetal1", 1346.20, 300.00],
  ["TopMetal1", 1346.20, 500.00],
  ["TopMetal1", 1346.20, 700.00],
  ["TopMetal1", 1346.20, 900.00],
  ["TopMetal1", 1346.20, 1100.00],
  ["TopMetal1", 1421.80, 100.00],
  ["TopMetal1", 1421.80, 300.00],
  ["TopMetal1", 1421.80, 500.00],
  ["TopMetal1", 1421.80, 700.00],
  ["TopMetal1", 1421.80, 900.00],
  ["TopMetal1", 1421.80, 1100.00],
  ["TopMetal1", 1497.40, 100.00],
  ["TopMetal1", 1497.40, 300.00],
  ["TopMetal1", 1497.40, 500.00],
  ["TopMetal1", 1497.40, 700.00],
  ["TopMetal1", 1497.40, 900.00],
  ["TopMetal1", 1497.40, 1100.00],
  ["TopMetal1", 1573.00, 100.00],
  ["TopMetal1", 1573.00, 300.00],
  ["TopMetal1", 1573.00, 500.00],
  ["TopMetal1", 1573.00, 700.00],
  ["TopMetal1", 1573.00, 900.00],
  ["TopMetal1", 1573.00, 1100.00],
  ["TopMetal1", 1648.60, 100.00],
  ["TopMetal1", 1648.60, 300.00],
  ["TopMetal1", 1648.60, 500.00],
  ["TopMetal1", 1648.60, 700.00],
  ["TopMetal1", 1648.60, 900.00],
  ["TopMetal1", 1648.60, 1100.00],
  ["TopMetal1", 1724.20, 100.00],
  ["TopMetal1", 1724.20, 300.00],
  ["TopMetal1", 1724.20, 500.00],
  ["TopMetal1", 1724.20, 700.00],
  ["TopMetal1", 1724.20, 900.00],
  ["TopMetal1", 1724.20, 1100.00],
  ["TopMetal1", 1799.80, 100.00],
  ["TopMetal1", 1799.80, 300.00],
  ["TopMetal1", 1799.80, 500.00],
  ["TopMetal1", 1799.80, 700.00],
  ["TopMetal1", 1799.80, 900.00],
  ["TopMetal1", 1799.80, 1100.00],
  ["TopMetal1", 1875.40, 100.00],
  ["TopMetal1", 1875.40, 300.00],
  ["TopMetal1", 1875.40, 500.00],
  ["TopMetal1", 1875.40, 700.00],
  ["TopMetal1", 1875.40, 900.00],
  ["TopMetal1", 1875.40, 1100.00],
  ["TopMetal1", 1897.48, 100.00],
  ["TopMetal1", 1897.48, 300.00],
]
sources.VSS = [
  ["TopMetal1", 23.20, 200.00],
  ["TopMetal1", 23.20, 400.00],
  ["TopMetal1", 23.20, 600.00],
  ["TopMetal1", 23.20, 800.00],
  ["TopMetal1", 23.20, 1000.00],
  ["TopMetal1", 23.20, 1200.00],
  ["TopMetal1", 98.80, 200.00],
  ["TopMetal1", 98.80, 400.00],
  ["TopMetal1", 98.80, 600.00],
  ["TopMetal1", 98.80, 800.00],
  ["TopMetal1", 98.80, 1000.00],
  ["TopMetal1", 98.80, 1200.00],
  ["TopMetal1", 174.40, 200.00],
  ["TopMetal1", 174.40, 400.00],
  ["TopMetal1", 174.40, 600.00],
  ["TopMetal1", 174.40, 800.00],
  ["TopMetal1", 174.40, 1000.00],
  ["TopMetal1", 174.40, 1200.00],
  ["TopMetal1", 250.00, 200.00],
  ["TopMetal1", 250.00, 400.00],
  ["TopMetal1", 250.00, 600.00],
  ["TopMetal1", 250.00, 800.00],
  ["TopMetal1", 250.00, 1000.00],
  ["TopMetal1", 250.00, 1200.00],
  ["TopMetal1", 325.60, 200.00],
  ["TopMetal1", 325.60, 400.00],
  ["TopMetal1", 325.60, 600.00],
  ["TopMetal1", 325.60, 800.00],
  ["TopMetal1", 325.60, 1000.00],
  ["TopMetal1", 325.60, 1200.00],
  ["TopMetal1", 401.20, 200.00],
  ["TopMetal1", 401.20, 400.00],
  ["TopMetal1", 401.20, 600.00],
  ["TopMetal1", 401.20, 800.00],
  ["TopMetal1", 401.20, 1000.00],
  ["TopMetal1", 401.20, 1200.00],
  ["TopMetal1", 476.80, 200.00],
  ["TopMetal1", 476.80, 400.00],
  ["TopMetal1", 476.80, 600.00],
  ["TopMetal1", 476.80, 800.00],
  ["TopMetal1", 476.80, 1000.00],
  ["TopMetal1", 476.80, 1200.00],
  ["TopMetal1", 552.40, 200.00],
  ["TopMetal1", 552.40, 400.00],
  ["TopMetal1", 552.40, 600.00],
  ["TopMetal1", 552.40, 800.00],
  ["TopMetal1", 552.40, 1000.00],
  ["TopMetal1", 552.40, 1200.00],
  ["TopMetal1", 628.00, 200.00],
  ["TopMetal1", 628.00, 400.00],
  ["TopMetal1", 628.00, 600.00],
  ["TopMetal1", 628.00, 800.00],
  ["TopMetal1", 628.00, 1000.00],
  ["TopMetal1", 628.00, 1200.00],
  ["TopMetal1", 703.60, 200.00],
  ["TopMetal1", 703.60, 400.00],
  ["TopMetal1", 703.60, 600.00],
  ["TopMetal1", 703.60, 800.00],
  ["TopMetal1", 703.60, 1000.00],
  ["TopMetal1", 703.60, 1200.00],
  ["TopMetal1", 779.20, 200.00],
  ["TopMetal1", 779.20, 400.00],
  ["TopMetal1", 779.20, 600.00],
  ["TopMetal1", 779.20, 800.00],
  ["TopMetal1", 779.20, 1000.00],
  ["TopMetal1", 779.20, 1200.00],
  ["TopMetal1", 854.80, 200.00],
  ["TopMetal1", 854.80, 400.00],
  ["TopMetal1", 854.80, 600.00],
  ["TopMetal1", 854.80, 800.00],
  ["TopMetal1", 854.80, 1000.00],
  ["TopMetal1", 854.80, 1200.00],
  ["TopMetal1", 930.40, 200.00],
  ["TopMetal1", 930.40, 400.00],
  ["TopMetal1", 930.40, 600.00],
  ["TopMetal1", 930.40, 800.00],
  ["TopMetal1", 930.40, 1000.00],
  ["TopMetal1", 930.40, 1200.00],
  ["TopMetal1", 1006.00, 200.00],
  ["TopMetal1", 1006.00, 400.00],
  ["TopMetal1", 1006.00, 600.00],
  ["TopMetal1", 1006.00, 800.00],
  ["TopMetal1", 1006.00, 1000.00],
  ["TopMetal1", 1006.00, 1200.00],
  ["TopMetal1", 1081.60, 200.00],
  ["TopMetal1", 1081.60, 400.00],
  ["TopMetal1", 1081.60, 600.00],
  ["TopMetal1", 1081.60, 800.00],
  ["TopMetal1", 1081.60, 1000.00],
  ["TopMetal1", 1081.60, 1200.00],
  ["TopMetal1", 1157.20, 200.00],
  ["TopMetal1", 1157.20, 400.00],
  ["TopMetal1", 1157.20, 600.00],
  ["TopMetal1", 1157.20, 800.00],
  ["TopMetal1", 1157.20, 1000.00],
  ["TopMetal1", 1157.20, 1200.00],
  ["TopMetal1", 1232.80, 200.00],
  ["TopMetal1", 1232.80, 400.00],
  ["TopMetal1", 1232.80, 600.00],
  ["TopMetal1", 1232.80, 800.00],
  ["TopMetal1", 1232.80, 1000.00],
  ["TopMetal1", 1232.80, 1200.00],
  ["TopMetal1", 1308.40, 200.00],
  ["TopMetal1", 1308.40, 400.00],
  ["TopMetal1", 1308.40, 600.00],
  ["TopMetal1", 1308.40, 800.00],
  ["TopMetal1", 1308.40, 1000.00],
  ["TopMetal1", 1308.40, 1200.00],
  ["TopMetal1", 1384.00, 200.00],
  ["TopMetal1", 1384.00, 400.00],
  ["TopMetal1", 1384.00, 600.00],
  ["TopMetal1", 1384.00, 800.00],
  ["TopMetal1", 1384.00, 1000.00],
  ["TopMetal1", 1384.00, 1200.00],
  ["TopMetal1", 1459.60, 200.00],
  ["TopMetal1", 1459.60, 400.00],
  ["TopMetal1", 1459.60, 600.00],
  ["TopMetal1", 1459.60, 800.00],
  ["TopMetal1", 1459.60, 1000.00],
  ["TopMetal1", 1459.60, 1200.00],
  ["TopMetal1", 1535.20, 200.00],
  ["TopMetal1", 1535.20, 400.00],
  ["TopMetal1", 1535.20, 600.00],
  ["TopMetal1", 1535.20, 800.00],
  ["TopMetal1", 1535.20, 1000.00],
  ["TopMetal1", 1535.20, 1200.00],
  ["TopMetal1", 1610.80, 200.00],
  ["TopMetal1", 1610.80, 400.00],
  ["TopMetal1", 1610.80, 600.00],
  ["TopMetal1", 1610.80, 800.00],
  ["TopMetal1", 1610.80, 1000.00],
  ["TopMetal1", 1610.80, 1200.00],
  ["TopMetal1", 1686.40, 200.00],
  ["TopMetal1", 1686.40, 400.00],
  ["TopMetal1", 1686.40, 600.00],
  ["TopMetal1", 1686.40, 800.00],
  ["TopMetal1", 1686.40, 1000.00],
  ["TopMetal1", 1686.40, 1200.00],
  ["TopMetal1", 1762.00, 200.00],
  ["TopMetal1", 1762.00, 400.00],
  ["TopMetal1", 1762.00, 600.00],
  ["TopMetal1", 1762.00, 800.00],
  ["TopMetal1", 1762.00, 1000.00],
  ["TopMetal1", 1762.00, 1200.00],
  ["TopMetal1", 1837.60, 200.00],
  ["TopMetal1", 1837.60, 400.00],
  ["TopMetal1", 1837.60, 600.00],
  ["TopMetal1", 1837.60, 800.00],
  ["TopMetal1", 1837.60, 1000.00],
  ["TopMetal1", 1837.60, 1200.00],
  ["TopMetal1", 1913.20, 200.00],
  ["TopMetal1", 1913.20, 400.00],
  ["TopMetal1", 1913.20, 600.00],
  ["TopMetal1", 1913.20, 800.00],
  ["TopMetal1", 1913.20, 1000.00],
  ["TopMetal1", 1913.20, 1200.00],
]
