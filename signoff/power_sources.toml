# written by flow/power_sources.py from the routed database; do not edit
[power]
sources.VDD = [
  ["TopMetal1", 63.480, 37.800],
  ["TopMetal1", 63.480, 113.400],
  ["TopMetal1", 63.480, 189.000],
  ["TopMetal1", 63.480, 264.600],
  ["TopMetal1", 63.480, 340.200],
  ["TopMetal1", 63.480, 415.800],
  ["TopMetal1", 63.480, 491.400],
  ["TopMetal1", 63.480, 567.000],
  ["TopMetal1", 63.480, 642.600],
  ["TopMetal1", 63.480, 718.200],
  ["TopMetal1", 63.480, 793.800],
  ["TopMetal1", 63.480, 869.400],
  ["TopMetal1", 63.480, 945.000],
  ["TopMetal1", 63.480, 1020.600],
  ["TopMetal1", 63.480, 1096.200],
  ["TopMetal1", 63.480, 1171.800],
  ["TopMetal1", 63.480, 1247.400],
  ["TopMetal1", 63.480, 1323.000],
  ["TopMetal1", 63.480, 1398.600],
  ["TopMetal1", 63.480, 1474.200],
  ["TopMetal1", 63.480, 1549.800],
  ["TopMetal1", 139.080, 37.800],
  ["TopMetal1", 139.080, 113.400],
  ["TopMetal1", 139.080, 189.000],
  ["TopMetal1", 139.080, 264.600],
  ["TopMetal1", 139.080, 340.200],
  ["TopMetal1", 139.080, 415.800],
  ["TopMetal1", 139.080, 491.400],
  ["TopMetal1", 139.080, 567.000],
  ["TopMetal1", 139.080, 642.600],
  ["TopMetal1", 139.080, 718.200],
  ["TopMetal1", 139.080, 793.800],
  ["TopMetal1", 139.080, 869.400],
  ["TopMetal1", 139.080, 945.000],
  ["TopMetal1", 139.080, 1020.600],
  ["TopMetal1", 139.080, 1096.200],
  ["TopMetal1", 139.080, 1171.800],
  ["TopMetal1", 139.080, 1247.400],
  ["TopMetal1", 139.080, 1323.000],
  ["TopMetal1", 139.080, 1398.600],
  ["TopMetal1", 139.080, 1474.200],
  ["TopMetal1", 139.080, 1549.800],
  ["TopMetal1", 214.680, 37.800],
  ["TopMetal1", 214.680, 113.400],
  ["TopMetal1", 214.680, 189.000],
  ["TopMetal1", 214.680, 264.600],
  ["TopMetal1", 214.680, 340.200],
  ["TopMetal1", 214.680, 415.800],
  ["TopMetal1", 214.680, 491.400],
  ["TopMetal1", 214.680, 567.000],
  ["TopMetal1", 214.680, 642.600],
  ["TopMetal1", 214.680, 718.200],
  ["TopMetal1", 214.680, 793.800],
  ["TopMetal1", 214.680, 869.400],
  ["TopMetal1", 214.680, 945.000],
  ["TopMetal1", 214.680, 1020.600],
  ["TopMetal1", 214.680, 1096.200],
  ["TopMetal1", 214.680, 1171.800],
  ["TopMetal1", 214.680, 1247.400],
  ["TopMetal1", 214.680, 1323.000],
  ["TopMetal1", 214.680, 1398.600],
  ["TopMetal1", 214.680, 1474.200],
  ["TopMetal1", 214.680, 1549.800],
  ["TopMetal1", 290.280, 37.800],
  ["TopMetal1", 290.280, 113.400],
  ["TopMetal1", 290.280, 189.000],
  ["TopMetal1", 290.280, 264.600],
  ["TopMetal1", 290.280, 340.200],
  ["TopMetal1", 290.280, 415.800],
  ["TopMetal1", 290.280, 491.400],
  ["TopMetal1", 290.280, 567.000],
  ["TopMetal1", 290.280, 642.600],
  ["TopMetal1", 290.280, 718.200],
  ["TopMetal1", 290.280, 793.800],
  ["TopMetal1", 290.280, 869.400],
  ["TopMetal1", 290.280, 945.000],
  ["TopMetal1", 290.280, 1020.600],
  ["TopMetal1", 290.280, 1096.200],
  ["TopMetal1", 290.280, 1171.800],
  ["TopMetal1", 290.280, 1247.400],
  ["TopMetal1", 290.280, 1323.000],
  ["TopMetal1", 290.280, 1398.600],
  ["TopMetal1", 290.280, 1474.200],
  ["TopMetal1", 290.280, 1549.800],
  ["TopMetal1", 365.880, 37.800],
  ["TopMetal1", 365.880, 113.400],
  ["TopMetal1", 365.880, 189.000],
  ["TopMetal1", 365.880, 264.600],
  ["TopMetal1", 365.880, 340.200],
  ["TopMetal1", 365.880, 415.800],
  ["TopMetal1", 365.880, 491.400],
  ["TopMetal1", 365.880, 567.000],
  ["TopMetal1", 365.880, 642.600],
  ["TopMetal1", 365.880, 718.200],
  ["TopMetal1", 365.880, 793.800],
  ["TopMetal1", 365.880, 869.400],
  ["TopMetal1", 365.880, 945.000],
  ["TopMetal1", 365.880, 1020.600],
  ["TopMetal1", 365.880, 1096.200],
  ["TopMetal1", 365.880, 1171.800],
  ["TopMetal1", 365.880, 1247.400],
  ["TopMetal1", 365.880, 1323.000],
  ["TopMetal1", 365.880, 1398.600],
  ["TopMetal1", 365.880, 1474.200],
  ["TopMetal1", 365.880, 1549.800],
  ["TopMetal1", 441.480, 37.800],
  ["TopMetal1", 441.480, 113.400],
  ["TopMetal1", 441.480, 189.000],
  ["TopMetal1", 441.480, 264.600],
  ["TopMetal1", 441.480, 340.200],
  ["TopMetal1", 441.480, 415.800],
  ["TopMetal1", 441.480, 491.400],
  ["TopMetal1", 441.480, 567.000],
  ["TopMetal1", 441.480, 642.600],
  ["TopMetal1", 441.480, 718.200],
  ["TopMetal1", 441.480, 793.800],
  ["TopMetal1", 441.480, 869.400],
  ["TopMetal1", 441.480, 945.000],
  ["TopMetal1", 441.480, 1020.600],
  ["TopMetal1", 441.480, 1096.200],
  ["TopMetal1", 441.480, 1171.800],
  ["TopMetal1", 441.480, 1247.400],
  ["TopMetal1", 441.480, 1323.000],
  ["TopMetal1", 441.480, 1398.600],
  ["TopMetal1", 441.480, 1474.200],
  ["TopMetal1", 441.480, 1549.800],
  ["TopMetal1", 517.080, 37.800],
  ["TopMetal1", 517.080, 113.400],
  ["TopMetal1", 517.080, 189.000],
  ["TopMetal1", 517.080, 264.600],
  ["TopMetal1", 517.080, 340.200],
  ["TopMetal1", 517.080, 415.800],
  ["TopMetal1", 517.080, 491.400],
  ["TopMetal1", 517.080, 567.000],
  ["TopMetal1", 517.080, 642.600],
  ["TopMetal1", 517.080, 718.200],
  ["TopMetal1", 517.080, 793.800],
  ["TopMetal1", 517.080, 869.400],
  ["TopMetal1", 517.080, 945.000],
  ["TopMetal1", 517.080, 1020.600],
  ["TopMetal1", 517.080, 1096.200],
  ["TopMetal1", 517.080, 1171.800],
  ["TopMetal1", 517.080, 1247.400],
  ["TopMetal1", 517.080, 1323.000],
  ["TopMetal1", 517.080, 1398.600],
  ["TopMetal1", 517.080, 1474.200],
  ["TopMetal1", 517.080, 1549.800],
  ["TopMetal1", 592.680, 37.800],
  ["TopMetal1", 592.680, 113.400],
  ["TopMetal1", 592.680, 189.000],
  ["TopMetal1", 592.680, 264.600],
  ["TopMetal1", 592.680, 340.200],
  ["TopMetal1", 592.680, 415.800],
  ["TopMetal1", 592.680, 491.400],
  ["TopMetal1", 592.680, 567.000],
  ["TopMetal1", 592.680, 642.600],
  ["TopMetal1", 592.680, 718.200],
  ["TopMetal1", 592.680, 793.800],
  ["TopMetal1", 592.680, 869.400],
  ["TopMetal1", 592.680, 945.000],
  ["TopMetal1", 592.680, 1020.600],
  ["TopMetal1", 592.680, 1096.200],
  ["TopMetal1", 592.680, 1171.800],
  ["TopMetal1", 592.680, 1247.400],
  ["TopMetal1", 592.680, 1323.000],
  ["TopMetal1", 592.680, 1398.600],
  ["TopMetal1", 592.680, 1474.200],
  ["TopMetal1", 592.680, 1549.800],
  ["TopMetal1", 668.280, 37.800],
  ["TopMetal1", 668.280, 113.400],
  ["TopMetal1", 668.280, 189.000],
  ["TopMetal1", 668.280, 264.600],
  ["TopMetal1", 668.280, 340.200],
  ["TopMetal1", 668.280, 415.800],
  ["TopMetal1", 668.280, 491.400],
  ["TopMetal1", 668.280, 567.000],
  ["TopMetal1", 668.280, 642.600],
  ["TopMetal1", 668.280, 718.200],
  ["TopMetal1", 668.280, 793.800],
  ["TopMetal1", 668.280, 869.400],
  ["TopMetal1", 668.280, 945.000],
  ["TopMetal1", 668.280, 1020.600],
  ["TopMetal1", 668.280, 1096.200],
  ["TopMetal1", 668.280, 1171.800],
  ["TopMetal1", 668.280, 1247.400],
  ["TopMetal1", 668.280, 1323.000],
  ["TopMetal1", 668.280, 1398.600],
  ["TopMetal1", 668.280, 1474.200],
  ["TopMetal1", 668.280, 1549.800],
  ["TopMetal1", 743.880, 37.800],
  ["TopMetal1", 743.880, 113.400],
  ["TopMetal1", 743.880, 189.000],
  ["TopMetal1", 743.880, 264.600],
  ["TopMetal1", 743.880, 340.200],
  ["TopMetal1", 743.880, 415.800],
  ["TopMetal1", 743.880, 491.400],
  ["TopMetal1", 743.880, 567.000],
  ["TopMetal1", 743.880, 642.600],
  ["TopMetal1", 743.880, 718.200],
  ["TopMetal1", 743.880, 793.800],
  ["TopMetal1", 743.880, 869.400],
  ["TopMetal1", 743.880, 945.000],
  ["TopMetal1", 743.880, 1020.600],
  ["TopMetal1", 743.880, 1096.200],
  ["TopMetal1", 743.880, 1171.800],
  ["TopMetal1", 743.880, 1247.400],
  ["TopMetal1", 743.880, 1323.000],
  ["TopMetal1", 743.880, 1398.600],
  ["TopMetal1", 743.880, 1474.200],
  ["TopMetal1", 743.880, 1549.800],
  ["TopMetal1", 819.480, 37.800],
  ["TopMetal1", 819.480, 113.400],
  ["TopMetal1", 819.480, 189.000],
  ["TopMetal1", 819.480, 264.600],
  ["TopMetal1", 819.480, 340.200],
  ["TopMetal1", 819.480, 415.800],
  ["TopMetal1", 819.480, 491.400],
  ["TopMetal1", 819.480, 567.000],
  ["TopMetal1", 819.480, 642.600],
  ["TopMetal1", 819.480, 718.200],
  ["TopMetal1", 819.480, 793.800],
  ["TopMetal1", 819.480, 869.400],
  ["TopMetal1", 819.480, 945.000],
  ["TopMetal1", 819.480, 1020.600],
  ["TopMetal1", 819.480, 1096.200],
  ["TopMetal1", 819.480, 1171.800],
  ["TopMetal1", 819.480, 1247.400],
  ["TopMetal1", 819.480, 1323.000],
  ["TopMetal1", 819.480, 1398.600],
  ["TopMetal1", 819.480, 1474.200],
  ["TopMetal1", 819.480, 1549.800],
  ["TopMetal1", 895.080, 37.800],
  ["TopMetal1", 895.080, 113.400],
  ["TopMetal1", 895.080, 189.000],
  ["TopMetal1", 895.080, 264.600],
  ["TopMetal1", 895.080, 340.200],
  ["TopMetal1", 895.080, 415.800],
  ["TopMetal1", 895.080, 491.400],
  ["TopMetal1", 895.080, 567.000],
  ["TopMetal1", 895.080, 642.600],
  ["TopMetal1", 895.080, 718.200],
  ["TopMetal1", 895.080, 793.800],
  ["TopMetal1", 895.080, 869.400],
  ["TopMetal1", 895.080, 945.000],
  ["TopMetal1", 895.080, 1020.600],
  ["TopMetal1", 895.080, 1096.200],
  ["TopMetal1", 895.080, 1171.800],
  ["TopMetal1", 895.080, 1247.400],
  ["TopMetal1", 895.080, 1323.000],
  ["TopMetal1", 895.080, 1398.600],
  ["TopMetal1", 895.080, 1474.200],
  ["TopMetal1", 895.080, 1549.800],
  ["TopMetal1", 970.680, 37.800],
  ["TopMetal1", 970.680, 113.400],
  ["TopMetal1", 970.680, 189.000],
  ["TopMetal1", 970.680, 264.600],
  ["TopMetal1", 970.680, 340.200],
  ["TopMetal1", 970.680, 415.800],
  ["TopMetal1", 970.680, 491.400],
  ["TopMetal1", 970.680, 567.000],
  ["TopMetal1", 970.680, 642.600],
  ["TopMetal1", 970.680, 718.200],
  ["TopMetal1", 970.680, 793.800],
  ["TopMetal1", 970.680, 869.400],
  ["TopMetal1", 970.680, 945.000],
  ["TopMetal1", 970.680, 1020.600],
  ["TopMetal1", 970.680, 1096.200],
  ["TopMetal1", 970.680, 1171.800],
  ["TopMetal1", 970.680, 1247.400],
  ["TopMetal1", 970.680, 1323.000],
  ["TopMetal1", 970.680, 1398.600],
  ["TopMetal1", 970.680, 1474.200],
  ["TopMetal1", 970.680, 1549.800],
  ["TopMetal1", 1046.280, 37.800],
  ["TopMetal1", 1046.280, 113.400],
  ["TopMetal1", 1046.280, 189.000],
  ["TopMetal1", 1046.280, 264.600],
  ["TopMetal1", 1046.280, 340.200],
  ["TopMetal1", 1046.280, 415.800],
  ["TopMetal1", 1046.280, 491.400],
  ["TopMetal1", 1046.280, 567.000],
  ["TopMetal1", 1046.280, 642.600],
  ["TopMetal1", 1046.280, 718.200],
  ["TopMetal1", 1046.280, 793.800],
  ["TopMetal1", 1046.280, 869.400],
  ["TopMetal1", 1046.280, 945.000],
  ["TopMetal1", 1046.280, 1020.600],
  ["TopMetal1", 1046.280, 1096.200],
  ["TopMetal1", 1046.280, 1171.800],
  ["TopMetal1", 1046.280, 1247.400],
  ["TopMetal1", 1046.280, 1323.000],
  ["TopMetal1", 1046.280, 1398.600],
  ["TopMetal1", 1046.280, 1474.200],
  ["TopMetal1", 1046.280, 1549.800],
  ["TopMetal1", 1121.880, 37.800],
  ["TopMetal1", 1121.880, 113.400],
  ["TopMetal1", 1121.880, 189.000],
  ["TopMetal1", 1121.880, 264.600],
  ["TopMetal1", 1121.880, 340.200],
  ["TopMetal1", 1121.880, 415.800],
  ["TopMetal1", 1121.880, 491.400],
  ["TopMetal1", 1121.880, 567.000],
  ["TopMetal1", 1121.880, 642.600],
  ["TopMetal1", 1121.880, 718.200],
  ["TopMetal1", 1121.880, 793.800],
  ["TopMetal1", 1121.880, 869.400],
  ["TopMetal1", 1121.880, 945.000],
  ["TopMetal1", 1121.880, 1020.600],
  ["TopMetal1", 1121.880, 1096.200],
  ["TopMetal1", 1121.880, 1171.800],
  ["TopMetal1", 1121.880, 1247.400],
  ["TopMetal1", 1121.880, 1323.000],
  ["TopMetal1", 1121.880, 1398.600],
  ["TopMetal1", 1121.880, 1474.200],
  ["TopMetal1", 1121.880, 1549.800],
  ["TopMetal1", 1197.480, 37.800],
  ["TopMetal1", 1197.480, 113.400],
  ["TopMetal1", 1197.480, 189.000],
  ["TopMetal1", 1197.480, 264.600],
  ["TopMetal1", 1197.480, 340.200],
  ["TopMetal1", 1197.480, 415.800],
  ["TopMetal1", 1197.480, 491.400],
  ["TopMetal1", 1197.480, 567.000],
  ["TopMetal1", 1197.480, 642.600],
  ["TopMetal1", 1197.480, 718.200],
  ["TopMetal1", 1197.480, 793.800],
  ["TopMetal1", 1197.480, 869.400],
  ["TopMetal1", 1197.480, 945.000],
  ["TopMetal1", 1197.480, 1020.600],
  ["TopMetal1", 1197.480, 1096.200],
  ["TopMetal1", 1197.480, 1171.800],
  ["TopMetal1", 1197.480, 1247.400],
  ["TopMetal1", 1197.480, 1323.000],
  ["TopMetal1", 1197.480, 1398.600],
  ["TopMetal1", 1197.480, 1474.200],
  ["TopMetal1", 1197.480, 1549.800],
  ["TopMetal1", 1273.080, 37.800],
  ["TopMetal1", 1273.080, 113.400],
  ["TopMetal1", 1273.080, 189.000],
  ["TopMetal1", 1273.080, 264.600],
  ["TopMetal1", 1273.080, 340.200],
  ["TopMetal1", 1273.080, 415.800],
  ["TopMetal1", 1273.080, 491.400],
  ["TopMetal1", 1273.080, 567.000],
  ["TopMetal1", 1273.080, 642.600],
  ["TopMetal1", 1273.080, 718.200],
  ["TopMetal1", 1273.080, 793.800],
  ["TopMetal1", 1273.080, 869.400],
  ["TopMetal1", 1273.080, 945.000],
  ["TopMetal1", 1273.080, 1020.600],
  ["TopMetal1", 1273.080, 1096.200],
  ["TopMetal1", 1273.080, 1171.800],
  ["TopMetal1", 1273.080, 1247.400],
  ["TopMetal1", 1273.080, 1323.000],
  ["TopMetal1", 1273.080, 1398.600],
  ["TopMetal1", 1273.080, 1474.200],
  ["TopMetal1", 1273.080, 1549.800],
  ["TopMetal1", 1348.680, 37.800],
  ["TopMetal1", 1348.680, 113.400],
  ["TopMetal1", 1348.680, 189.000],
  ["TopMetal1", 1348.680, 264.600],
  ["TopMetal1", 1348.680, 340.200],
  ["TopMetal1", 1348.680, 415.800],
  ["TopMetal1", 1348.680, 491.400],
  ["TopMetal1", 1348.680, 567.000],
  ["TopMetal1", 1348.680, 642.600],
  ["TopMetal1", 1348.680, 718.200],
  ["TopMetal1", 1348.680, 793.800],
  ["TopMetal1", 1348.680, 869.400],
  ["TopMetal1", 1348.680, 945.000],
  ["TopMetal1", 1348.680, 1020.600],
  ["TopMetal1", 1348.680, 1096.200],
  ["TopMetal1", 1348.680, 1171.800],
  ["TopMetal1", 1348.680, 1247.400],
  ["TopMetal1", 1348.680, 1323.000],
  ["TopMetal1", 1348.680, 1398.600],
  ["TopMetal1", 1348.680, 1474.200],
  ["TopMetal1", 1348.680, 1549.800],
  ["TopMetal1", 1424.280, 37.800],
  ["TopMetal1", 1424.280, 113.400],
  ["TopMetal1", 1424.280, 189.000],
  ["TopMetal1", 1424.280, 264.600],
  ["TopMetal1", 1424.280, 340.200],
  ["TopMetal1", 1424.280, 415.800],
  ["TopMetal1", 1424.280, 491.400],
  ["TopMetal1", 1424.280, 567.000],
  ["TopMetal1", 1424.280, 642.600],
  ["TopMetal1", 1424.280, 718.200],
  ["TopMetal1", 1424.280, 793.800],
  ["TopMetal1", 1424.280, 869.400],
  ["TopMetal1", 1424.280, 945.000],
  ["TopMetal1", 1424.280, 1020.600],
  ["TopMetal1", 1424.280, 1096.200],
  ["TopMetal1", 1424.280, 1171.800],
  ["TopMetal1", 1424.280, 1247.400],
  ["TopMetal1", 1424.280, 1323.000],
  ["TopMetal1", 1424.280, 1398.600],
  ["TopMetal1", 1424.280, 1474.200],
  ["TopMetal1", 1424.280, 1549.800],
  ["TopMetal1", 1499.880, 37.800],
  ["TopMetal1", 1499.880, 113.400],
  ["TopMetal1", 1499.880, 189.000],
  ["TopMetal1", 1499.880, 264.600],
  ["TopMetal1", 1499.880, 340.200],
  ["TopMetal1", 1499.880, 415.800],
  ["TopMetal1", 1499.880, 491.400],
  ["TopMetal1", 1499.880, 567.000],
  ["TopMetal1", 1499.880, 642.600],
  ["TopMetal1", 1499.880, 718.200],
  ["TopMetal1", 1499.880, 793.800],
  ["TopMetal1", 1499.880, 869.400],
  ["TopMetal1", 1499.880, 945.000],
  ["TopMetal1", 1499.880, 1020.600],
  ["TopMetal1", 1499.880, 1096.200],
  ["TopMetal1", 1499.880, 1171.800],
  ["TopMetal1", 1499.880, 1247.400],
  ["TopMetal1", 1499.880, 1323.000],
  ["TopMetal1", 1499.880, 1398.600],
  ["TopMetal1", 1499.880, 1474.200],
  ["TopMetal1", 1499.880, 1549.800],
  ["TopMetal1", 1575.480, 37.800],
  ["TopMetal1", 1575.480, 113.400],
  ["TopMetal1", 1575.480, 189.000],
  ["TopMetal1", 1575.480, 264.600],
  ["TopMetal1", 1575.480, 340.200],
  ["TopMetal1", 1575.480, 415.800],
  ["TopMetal1", 1575.480, 491.400],
  ["TopMetal1", 1575.480, 567.000],
  ["TopMetal1", 1575.480, 642.600],
  ["TopMetal1", 1575.480, 718.200],
  ["TopMetal1", 1575.480, 793.800],
  ["TopMetal1", 1575.480, 869.400],
  ["TopMetal1", 1575.480, 945.000],
  ["TopMetal1", 1575.480, 1020.600],
  ["TopMetal1", 1575.480, 1096.200],
  ["TopMetal1", 1575.480, 1171.800],
  ["TopMetal1", 1575.480, 1247.400],
  ["TopMetal1", 1575.480, 1323.000],
  ["TopMetal1", 1575.480, 1398.600],
  ["TopMetal1", 1575.480, 1474.200],
  ["TopMetal1", 1575.480, 1549.800],
  ["TopMetal1", 1651.080, 37.800],
  ["TopMetal1", 1651.080, 113.400],
  ["TopMetal1", 1651.080, 189.000],
  ["TopMetal1", 1651.080, 264.600],
  ["TopMetal1", 1651.080, 340.200],
  ["TopMetal1", 1651.080, 415.800],
  ["TopMetal1", 1651.080, 491.400],
  ["TopMetal1", 1651.080, 567.000],
  ["TopMetal1", 1651.080, 642.600],
  ["TopMetal1", 1651.080, 718.200],
  ["TopMetal1", 1651.080, 793.800],
  ["TopMetal1", 1651.080, 869.400],
  ["TopMetal1", 1651.080, 945.000],
  ["TopMetal1", 1651.080, 1020.600],
  ["TopMetal1", 1651.080, 1096.200],
  ["TopMetal1", 1651.080, 1171.800],
  ["TopMetal1", 1651.080, 1247.400],
  ["TopMetal1", 1651.080, 1323.000],
  ["TopMetal1", 1651.080, 1398.600],
  ["TopMetal1", 1651.080, 1474.200],
  ["TopMetal1", 1651.080, 1549.800],
  ["TopMetal1", 1726.680, 37.800],
  ["TopMetal1", 1726.680, 113.400],
  ["TopMetal1", 1726.680, 189.000],
  ["TopMetal1", 1726.680, 264.600],
  ["TopMetal1", 1726.680, 340.200],
  ["TopMetal1", 1726.680, 415.800],
  ["TopMetal1", 1726.680, 491.400],
  ["TopMetal1", 1726.680, 567.000],
  ["TopMetal1", 1726.680, 642.600],
  ["TopMetal1", 1726.680, 718.200],
  ["TopMetal1", 1726.680, 793.800],
  ["TopMetal1", 1726.680, 869.400],
  ["TopMetal1", 1726.680, 945.000],
  ["TopMetal1", 1726.680, 1020.600],
  ["TopMetal1", 1726.680, 1096.200],
  ["TopMetal1", 1726.680, 1171.800],
  ["TopMetal1", 1726.680, 1247.400],
  ["TopMetal1", 1726.680, 1323.000],
  ["TopMetal1", 1726.680, 1398.600],
  ["TopMetal1", 1726.680, 1474.200],
  ["TopMetal1", 1726.680, 1549.800],
  ["TopMetal1", 1802.280, 37.800],
  ["TopMetal1", 1802.280, 113.400],
  ["TopMetal1", 1802.280, 189.000],
  ["TopMetal1", 1802.280, 264.600],
  ["TopMetal1", 1802.280, 340.200],
  ["TopMetal1", 1802.280, 415.800],
  ["TopMetal1", 1802.280, 491.400],
  ["TopMetal1", 1802.280, 567.000],
  ["TopMetal1", 1802.280, 642.600],
  ["TopMetal1", 1802.280, 718.200],
  ["TopMetal1", 1802.280, 793.800],
  ["TopMetal1", 1802.280, 869.400],
  ["TopMetal1", 1802.280, 945.000],
  ["TopMetal1", 1802.280, 1020.600],
  ["TopMetal1", 1802.280, 1096.200],
  ["TopMetal1", 1802.280, 1171.800],
  ["TopMetal1", 1802.280, 1247.400],
  ["TopMetal1", 1802.280, 1323.000],
  ["TopMetal1", 1802.280, 1398.600],
  ["TopMetal1", 1802.280, 1474.200],
  ["TopMetal1", 1802.280, 1549.800],
  ["TopMetal1", 1877.880, 37.800],
  ["TopMetal1", 1877.880, 113.400],
  ["TopMetal1", 1877.880, 189.000],
  ["TopMetal1", 1877.880, 264.600],
  ["TopMetal1", 1877.880, 340.200],
  ["TopMetal1", 1877.880, 415.800],
  ["TopMetal1", 1877.880, 491.400],
  ["TopMetal1", 1877.880, 567.000],
  ["TopMetal1", 1877.880, 642.600],
  ["TopMetal1", 1877.880, 718.200],
  ["TopMetal1", 1877.880, 793.800],
  ["TopMetal1", 1877.880, 869.400],
  ["TopMetal1", 1877.880, 945.000],
  ["TopMetal1", 1877.880, 1020.600],
  ["TopMetal1", 1877.880, 1096.200],
  ["TopMetal1", 1877.880, 1171.800],
  ["TopMetal1", 1877.880, 1247.400],
  ["TopMetal1", 1877.880, 1323.000],
  ["TopMetal1", 1877.880, 1398.600],
  ["TopMetal1", 1877.880, 1474.200],
  ["TopMetal1", 1877.880, 1549.800],
  ["TopMetal1", 1953.480, 37.800],
  ["TopMetal1", 1953.480, 113.400],
  ["TopMetal1", 1953.480, 189.000],
  ["TopMetal1", 1953.480, 264.600],
  ["TopMetal1", 1953.480, 340.200],
  ["TopMetal1", 1953.480, 415.800],
  ["TopMetal1", 1953.480, 491.400],
  ["TopMetal1", 1953.480, 567.000],
  ["TopMetal1", 1953.480, 642.600],
  ["TopMetal1", 1953.480, 718.200],
  ["TopMetal1", 1953.480, 793.800],
  ["TopMetal1", 1953.480, 869.400],
  ["TopMetal1", 1953.480, 945.000],
  ["TopMetal1", 1953.480, 1020.600],
  ["TopMetal1", 1953.480, 1096.200],
  ["TopMetal1", 1953.480, 1171.800],
  ["TopMetal1", 1953.480, 1247.400],
  ["TopMetal1", 1953.480, 1323.000],
  ["TopMetal1", 1953.480, 1398.600],
  ["TopMetal1", 1953.480, 1474.200],
  ["TopMetal1", 1953.480, 1549.800],
  ["TopMetal1", 2029.080, 37.800],
  ["TopMetal1", 2029.080, 113.400],
  ["TopMetal1", 2029.080, 189.000],
  ["TopMetal1", 2029.080, 264.600],
  ["TopMetal1", 2029.080, 340.200],
  ["TopMetal1", 2029.080, 415.800],
  ["TopMetal1", 2029.080, 491.400],
  ["TopMetal1", 2029.080, 567.000],
  ["TopMetal1", 2029.080, 642.600],
  ["TopMetal1", 2029.080, 718.200],
  ["TopMetal1", 2029.080, 793.800],
  ["TopMetal1", 2029.080, 869.400],
  ["TopMetal1", 2029.080, 945.000],
  ["TopMetal1", 2029.080, 1020.600],
  ["TopMetal1", 2029.080, 1096.200],
  ["TopMetal1", 2029.080, 1171.800],
  ["TopMetal1", 2029.080, 1247.400],
  ["TopMetal1", 2029.080, 1323.000],
  ["TopMetal1", 2029.080, 1398.600],
  ["TopMetal1", 2029.080, 1474.200],
  ["TopMetal1", 2029.080, 1549.800],
]
sources.VSS = [
  ["TopMetal1", 25.680, 75.600],
  ["TopMetal1", 25.680, 151.200],
  ["TopMetal1", 25.680, 226.800],
  ["TopMetal1", 25.680, 302.400],
  ["TopMetal1", 25.680, 378.000],
  ["TopMetal1", 25.680, 453.600],
  ["TopMetal1", 25.680, 529.200],
  ["TopMetal1", 25.680, 604.800],
  ["TopMetal1", 25.680, 680.400],
  ["TopMetal1", 25.680, 756.000],
  ["TopMetal1", 25.680, 831.600],
  ["TopMetal1", 25.680, 907.200],
  ["TopMetal1", 25.680, 982.800],
  ["TopMetal1", 25.680, 1058.400],
  ["TopMetal1", 25.680, 1134.000],
  ["TopMetal1", 25.680, 1209.600],
  ["TopMetal1", 25.680, 1285.200],
  ["TopMetal1", 25.680, 1360.800],
  ["TopMetal1", 25.680, 1436.400],
  ["TopMetal1", 25.680, 1512.000],
  ["TopMetal1", 25.680, 1587.600],
  ["TopMetal1", 101.280, 75.600],
  ["TopMetal1", 101.280, 151.200],
  ["TopMetal1", 101.280, 226.800],
  ["TopMetal1", 101.280, 302.400],
  ["TopMetal1", 101.280, 378.000],
  ["TopMetal1", 101.280, 453.600],
  ["TopMetal1", 101.280, 529.200],
  ["TopMetal1", 101.280, 604.800],
  ["TopMetal1", 101.280, 680.400],
  ["TopMetal1", 101.280, 756.000],
  ["TopMetal1", 101.280, 831.600],
  ["TopMetal1", 101.280, 907.200],
  ["TopMetal1", 101.280, 982.800],
  ["TopMetal1", 101.280, 1058.400],
  ["TopMetal1", 101.280, 1134.000],
  ["TopMetal1", 101.280, 1209.600],
  ["TopMetal1", 101.280, 1285.200],
  ["TopMetal1", 101.280, 1360.800],
  ["TopMetal1", 101.280, 1436.400],
  ["TopMetal1", 101.280, 1512.000],
  ["TopMetal1", 101.280, 1587.600],
  ["TopMetal1", 176.880, 75.600],
  ["TopMetal1", 176.880, 151.200],
  ["TopMetal1", 176.880, 226.800],
  ["TopMetal1", 176.880, 302.400],
  ["TopMetal1", 176.880, 378.000],
  ["TopMetal1", 176.880, 453.600],
  ["TopMetal1", 176.880, 529.200],
  ["TopMetal1", 176.880, 604.800],
  ["TopMetal1", 176.880, 680.400],
  ["TopMetal1", 176.880, 756.000],
  ["TopMetal1", 176.880, 831.600],
  ["TopMetal1", 176.880, 907.200],
  ["TopMetal1", 176.880, 982.800],
  ["TopMetal1", 176.880, 1058.400],
  ["TopMetal1", 176.880, 1134.000],
  ["TopMetal1", 176.880, 1209.600],
  ["TopMetal1", 176.880, 1285.200],
  ["TopMetal1", 176.880, 1360.800],
  ["TopMetal1", 176.880, 1436.400],
  ["TopMetal1", 176.880, 1512.000],
  ["TopMetal1", 176.880, 1587.600],
  ["TopMetal1", 252.480, 75.600],
  ["TopMetal1", 252.480, 151.200],
  ["TopMetal1", 252.480, 226.800],
  ["TopMetal1", 252.480, 302.400],
  ["TopMetal1", 252.480, 378.000],
  ["TopMetal1", 252.480, 453.600],
  ["TopMetal1", 252.480, 529.200],
  ["TopMetal1", 252.480, 604.800],
  ["TopMetal1", 252.480, 680.400],
  ["TopMetal1", 252.480, 756.000],
  ["TopMetal1", 252.480, 831.600],
  ["TopMetal1", 252.480, 907.200],
  ["TopMetal1", 252.480, 982.800],
  ["TopMetal1", 252.480, 1058.400],
  ["TopMetal1", 252.480, 1134.000],
  ["TopMetal1", 252.480, 1209.600],
  ["TopMetal1", 252.480, 1285.200],
  ["TopMetal1", 252.480, 1360.800],
  ["TopMetal1", 252.480, 1436.400],
  ["TopMetal1", 252.480, 1512.000],
  ["TopMetal1", 252.480, 1587.600],
  ["TopMetal1", 328.080, 75.600],
  ["TopMetal1", 328.080, 151.200],
  ["TopMetal1", 328.080, 226.800],
  ["TopMetal1", 328.080, 302.400],
  ["TopMetal1", 328.080, 378.000],
  ["TopMetal1", 328.080, 453.600],
  ["TopMetal1", 328.080, 529.200],
  ["TopMetal1", 328.080, 604.800],
  ["TopMetal1", 328.080, 680.400],
  ["TopMetal1", 328.080, 756.000],
  ["TopMetal1", 328.080, 831.600],
  ["TopMetal1", 328.080, 907.200],
  ["TopMetal1", 328.080, 982.800],
  ["TopMetal1", 328.080, 1058.400],
  ["TopMetal1", 328.080, 1134.000],
  ["TopMetal1", 328.080, 1209.600],
  ["TopMetal1", 328.080, 1285.200],
  ["TopMetal1", 328.080, 1360.800],
  ["TopMetal1", 328.080, 1436.400],
  ["TopMetal1", 328.080, 1512.000],
  ["TopMetal1", 328.080, 1587.600],
  ["TopMetal1", 403.680, 75.600],
  ["TopMetal1", 403.680, 151.200],
  ["TopMetal1", 403.680, 226.800],
  ["TopMetal1", 403.680, 302.400],
  ["TopMetal1", 403.680, 378.000],
  ["TopMetal1", 403.680, 453.600],
  ["TopMetal1", 403.680, 529.200],
  ["TopMetal1", 403.680, 604.800],
  ["TopMetal1", 403.680, 680.400],
  ["TopMetal1", 403.680, 756.000],
  ["TopMetal1", 403.680, 831.600],
  ["TopMetal1", 403.680, 907.200],
  ["TopMetal1", 403.680, 982.800],
  ["TopMetal1", 403.680, 1058.400],
  ["TopMetal1", 403.680, 1134.000],
  ["TopMetal1", 403.680, 1209.600],
  ["TopMetal1", 403.680, 1285.200],
  ["TopMetal1", 403.680, 1360.800],
  ["TopMetal1", 403.680, 1436.400],
  ["TopMetal1", 403.680, 1512.000],
  ["TopMetal1", 403.680, 1587.600],
  ["TopMetal1", 479.280, 75.600],
  ["TopMetal1", 479.280, 151.200],
  ["TopMetal1", 479.280, 226.800],
  ["TopMetal1", 479.280, 302.400],
  ["TopMetal1", 479.280, 378.000],
  ["TopMetal1", 479.280, 453.600],
  ["TopMetal1", 479.280, 529.200],
  ["TopMetal1", 479.280, 604.800],
  ["TopMetal1", 479.280, 680.400],
  ["TopMetal1", 479.280, 756.000],
  ["TopMetal1", 479.280, 831.600],
  ["TopMetal1", 479.280, 907.200],
  ["TopMetal1", 479.280, 982.800],
  ["TopMetal1", 479.280, 1058.400],
  ["TopMetal1", 479.280, 1134.000],
  ["TopMetal1", 479.280, 1209.600],
  ["TopMetal1", 479.280, 1285.200],
  ["TopMetal1", 479.280, 1360.800],
  ["TopMetal1", 479.280, 1436.400],
  ["TopMetal1", 479.280, 1512.000],
  ["TopMetal1", 479.280, 1587.600],
  ["TopMetal1", 554.880, 75.600],
  ["TopMetal1", 554.880, 151.200],
  ["TopMetal1", 554.880, 226.800],
  ["TopMetal1", 554.880, 302.400],
  ["TopMetal1", 554.880, 378.000],
  ["TopMetal1", 554.880, 453.600],
  ["TopMetal1", 554.880, 529.200],
  ["TopMetal1", 554.880, 604.800],
  ["TopMetal1", 554.880, 680.400],
  ["TopMetal1", 554.880, 756.000],
  ["TopMetal1", 554.880, 831.600],
  ["TopMetal1", 554.880, 907.200],
  ["TopMetal1", 554.880, 982.800],
  ["TopMetal1", 554.880, 1058.400],
  ["TopMetal1", 554.880, 1134.000],
  ["TopMetal1", 554.880, 1209.600],
  ["TopMetal1", 554.880, 1285.200],
  ["TopMetal1", 554.880, 1360.800],
  ["TopMetal1", 554.880, 1436.400],
  ["TopMetal1", 554.880, 1512.000],
  ["TopMetal1", 554.880, 1587.600],
  ["TopMetal1", 630.480, 75.600],
  ["TopMetal1", 630.480, 151.200],
  ["TopMetal1", 630.480, 226.800],
  ["TopMetal1", 630.480, 302.400],
  ["TopMetal1", 630.480, 378.000],
  ["TopMetal1", 630.480, 453.600],
  ["TopMetal1", 630.480, 529.200],
  ["TopMetal1", 630.480, 604.800],
  ["TopMetal1", 630.480, 680.400],
  ["TopMetal1", 630.480, 756.000],
  ["TopMetal1", 630.480, 831.600],
  ["TopMetal1", 630.480, 907.200],
  ["TopMetal1", 630.480, 982.800],
  ["TopMetal1", 630.480, 1058.400],
  ["TopMetal1", 630.480, 1134.000],
  ["TopMetal1", 630.480, 1209.600],
  ["TopMetal1", 630.480, 1285.200],
  ["TopMetal1", 630.480, 1360.800],
  ["TopMetal1", 630.480, 1436.400],
  ["TopMetal1", 630.480, 1512.000],
  ["TopMetal1", 630.480, 1587.600],
  ["TopMetal1", 706.080, 75.600],
  ["TopMetal1", 706.080, 151.200],
  ["TopMetal1", 706.080, 226.800],
  ["TopMetal1", 706.080, 302.400],
  ["TopMetal1", 706.080, 378.000],
  ["TopMetal1", 706.080, 453.600],
  ["TopMetal1", 706.080, 529.200],
  ["TopMetal1", 706.080, 604.800],
  ["TopMetal1", 706.080, 680.400],
  ["TopMetal1", 706.080, 756.000],
  ["TopMetal1", 706.080, 831.600],
  ["TopMetal1", 706.080, 907.200],
  ["TopMetal1", 706.080, 982.800],
  ["TopMetal1", 706.080, 1058.400],
  ["TopMetal1", 706.080, 1134.000],
  ["TopMetal1", 706.080, 1209.600],
  ["TopMetal1", 706.080, 1285.200],
  ["TopMetal1", 706.080, 1360.800],
  ["TopMetal1", 706.080, 1436.400],
  ["TopMetal1", 706.080, 1512.000],
  ["TopMetal1", 706.080, 1587.600],
  ["TopMetal1", 781.680, 75.600],
  ["TopMetal1", 781.680, 151.200],
  ["TopMetal1", 781.680, 226.800],
  ["TopMetal1", 781.680, 302.400],
  ["TopMetal1", 781.680, 378.000],
  ["TopMetal1", 781.680, 453.600],
  ["TopMetal1", 781.680, 529.200],
  ["TopMetal1", 781.680, 604.800],
  ["TopMetal1", 781.680, 680.400],
  ["TopMetal1", 781.680, 756.000],
  ["TopMetal1", 781.680, 831.600],
  ["TopMetal1", 781.680, 907.200],
  ["TopMetal1", 781.680, 982.800],
  ["TopMetal1", 781.680, 1058.400],
  ["TopMetal1", 781.680, 1134.000],
  ["TopMetal1", 781.680, 1209.600],
  ["TopMetal1", 781.680, 1285.200],
  ["TopMetal1", 781.680, 1360.800],
  ["TopMetal1", 781.680, 1436.400],
  ["TopMetal1", 781.680, 1512.000],
  ["TopMetal1", 781.680, 1587.600],
  ["TopMetal1", 857.280, 75.600],
  ["TopMetal1", 857.280, 151.200],
  ["TopMetal1", 857.280, 226.800],
  ["TopMetal1", 857.280, 302.400],
  ["TopMetal1", 857.280, 378.000],
  ["TopMetal1", 857.280, 453.600],
  ["TopMetal1", 857.280, 529.200],
  ["TopMetal1", 857.280, 604.800],
  ["TopMetal1", 857.280, 680.400],
  ["TopMetal1", 857.280, 756.000],
  ["TopMetal1", 857.280, 831.600],
  ["TopMetal1", 857.280, 907.200],
  ["TopMetal1", 857.280, 982.800],
  ["TopMetal1", 857.280, 1058.400],
  ["TopMetal1", 857.280, 1134.000],
  ["TopMetal1", 857.280, 1209.600],
  ["TopMetal1", 857.280, 1285.200],
  ["TopMetal1", 857.280, 1360.800],
  ["TopMetal1", 857.280, 1436.400],
  ["TopMetal1", 857.280, 1512.000],
  ["TopMetal1", 857.280, 1587.600],
  ["TopMetal1", 932.880, 75.600],
  ["TopMetal1", 932.880, 151.200],
  ["TopMetal1", 932.880, 226.800],
  ["TopMetal1", 932.880, 302.400],
  ["TopMetal1", 932.880, 378.000],
  ["TopMetal1", 932.880, 453.600],
  ["TopMetal1", 932.880, 529.200],
  ["TopMetal1", 932.880, 604.800],
  ["TopMetal1", 932.880, 680.400],
  ["TopMetal1", 932.880, 756.000],
  ["TopMetal1", 932.880, 831.600],
  ["TopMetal1", 932.880, 907.200],
  ["TopMetal1", 932.880, 982.800],
  ["TopMetal1", 932.880, 1058.400],
  ["TopMetal1", 932.880, 1134.000],
  ["TopMetal1", 932.880, 1209.600],
  ["TopMetal1", 932.880, 1285.200],
  ["TopMetal1", 932.880, 1360.800],
  ["TopMetal1", 932.880, 1436.400],
  ["TopMetal1", 932.880, 1512.000],
  ["TopMetal1", 932.880, 1587.600],
  ["TopMetal1", 1008.480, 75.600],
  ["TopMetal1", 1008.480, 151.200],
  ["TopMetal1", 1008.480, 226.800],
  ["TopMetal1", 1008.480, 302.400],
  ["TopMetal1", 1008.480, 378.000],
  ["TopMetal1", 1008.480, 453.600],
  ["TopMetal1", 1008.480, 529.200],
  ["TopMetal1", 1008.480, 604.800],
  ["TopMetal1", 1008.480, 680.400],
  ["TopMetal1", 1008.480, 756.000],
  ["TopMetal1", 1008.480, 831.600],
  ["TopMetal1", 1008.480, 907.200],
  ["TopMetal1", 1008.480, 982.800],
  ["TopMetal1", 1008.480, 1058.400],
  ["TopMetal1", 1008.480, 1134.000],
  ["TopMetal1", 1008.480, 1209.600],
  ["TopMetal1", 1008.480, 1285.200],
  ["TopMetal1", 1008.480, 1360.800],
  ["TopMetal1", 1008.480, 1436.400],
  ["TopMetal1", 1008.480, 1512.000],
  ["TopMetal1", 1008.480, 1587.600],
  ["TopMetal1", 1084.080, 75.600],
  ["TopMetal1", 1084.080, 151.200],
  ["TopMetal1", 1084.080, 226.800],
  ["TopMetal1", 1084.080, 302.400],
  ["TopMetal1", 1084.080, 378.000],
  ["TopMetal1", 1084.080, 453.600],
  ["TopMetal1", 1084.080, 529.200],
  ["TopMetal1", 1084.080, 604.800],
  ["TopMetal1", 1084.080, 680.400],
  ["TopMetal1", 1084.080, 756.000],
  ["TopMetal1", 1084.080, 831.600],
  ["TopMetal1", 1084.080, 907.200],
  ["TopMetal1", 1084.080, 982.800],
  ["TopMetal1", 1084.080, 1058.400],
  ["TopMetal1", 1084.080, 1134.000],
  ["TopMetal1", 1084.080, 1209.600],
  ["TopMetal1", 1084.080, 1285.200],
  ["TopMetal1", 1084.080, 1360.800],
  ["TopMetal1", 1084.080, 1436.400],
  ["TopMetal1", 1084.080, 1512.000],
  ["TopMetal1", 1084.080, 1587.600],
  ["TopMetal1", 1159.680, 75.600],
  ["TopMetal1", 1159.680, 151.200],
  ["TopMetal1", 1159.680, 226.800],
  ["TopMetal1", 1159.680, 302.400],
  ["TopMetal1", 1159.680, 378.000],
  ["TopMetal1", 1159.680, 453.600],
  ["TopMetal1", 1159.680, 529.200],
  ["TopMetal1", 1159.680, 604.800],
  ["TopMetal1", 1159.680, 680.400],
  ["TopMetal1", 1159.680, 756.000],
  ["TopMetal1", 1159.680, 831.600],
  ["TopMetal1", 1159.680, 907.200],
  ["TopMetal1", 1159.680, 982.800],
  ["TopMetal1", 1159.680, 1058.400],
  ["TopMetal1", 1159.680, 1134.000],
  ["TopMetal1", 1159.680, 1209.600],
  ["TopMetal1", 1159.680, 1285.200],
  ["TopMetal1", 1159.680, 1360.800],
  ["TopMetal1", 1159.680, 1436.400],
  ["TopMetal1", 1159.680, 1512.000],
  ["TopMetal1", 1159.680, 1587.600],
  ["TopMetal1", 1235.280, 75.600],
  ["TopMetal1", 1235.280, 151.200],
  ["TopMetal1", 1235.280, 226.800],
  ["TopMetal1", 1235.280, 302.400],
  ["TopMetal1", 1235.280, 378.000],
  ["TopMetal1", 1235.280, 453.600],
  ["TopMetal1", 1235.280, 529.200],
  ["TopMetal1", 1235.280, 604.800],
  ["TopMetal1", 1235.280, 680.400],
  ["TopMetal1", 1235.280, 756.000],
  ["TopMetal1", 1235.280, 831.600],
  ["TopMetal1", 1235.280, 907.200],
  ["TopMetal1", 1235.280, 982.800],
  ["TopMetal1", 1235.280, 1058.400],
  ["TopMetal1", 1235.280, 1134.000],
  ["TopMetal1", 1235.280, 1209.600],
  ["TopMetal1", 1235.280, 1285.200],
  ["TopMetal1", 1235.280, 1360.800],
  ["TopMetal1", 1235.280, 1436.400],
  ["TopMetal1", 1235.280, 1512.000],
  ["TopMetal1", 1235.280, 1587.600],
  ["TopMetal1", 1310.880, 75.600],
  ["TopMetal1", 1310.880, 151.200],
  ["TopMetal1", 1310.880, 226.800],
  ["TopMetal1", 1310.880, 302.400],
  ["TopMetal1", 1310.880, 378.000],
  ["TopMetal1", 1310.880, 453.600],
  ["TopMetal1", 1310.880, 529.200],
  ["TopMetal1", 1310.880, 604.800],
  ["TopMetal1", 1310.880, 680.400],
  ["TopMetal1", 1310.880, 756.000],
  ["TopMetal1", 1310.880, 831.600],
  ["TopMetal1", 1310.880, 907.200],
  ["TopMetal1", 1310.880, 982.800],
  ["TopMetal1", 1310.880, 1058.400],
  ["TopMetal1", 1310.880, 1134.000],
  ["TopMetal1", 1310.880, 1209.600],
  ["TopMetal1", 1310.880, 1285.200],
  ["TopMetal1", 1310.880, 1360.800],
  ["TopMetal1", 1310.880, 1436.400],
  ["TopMetal1", 1310.880, 1512.000],
  ["TopMetal1", 1310.880, 1587.600],
  ["TopMetal1", 1386.480, 75.600],
  ["TopMetal1", 1386.480, 151.200],
  ["TopMetal1", 1386.480, 226.800],
  ["TopMetal1", 1386.480, 302.400],
  ["TopMetal1", 1386.480, 378.000],
  ["TopMetal1", 1386.480, 453.600],
  ["TopMetal1", 1386.480, 529.200],
  ["TopMetal1", 1386.480, 604.800],
  ["TopMetal1", 1386.480, 680.400],
  ["TopMetal1", 1386.480, 756.000],
  ["TopMetal1", 1386.480, 831.600],
  ["TopMetal1", 1386.480, 907.200],
  ["TopMetal1", 1386.480, 982.800],
  ["TopMetal1", 1386.480, 1058.400],
  ["TopMetal1", 1386.480, 1134.000],
  ["TopMetal1", 1386.480, 1209.600],
  ["TopMetal1", 1386.480, 1285.200],
  ["TopMetal1", 1386.480, 1360.800],
  ["TopMetal1", 1386.480, 1436.400],
  ["TopMetal1", 1386.480, 1512.000],
  ["TopMetal1", 1386.480, 1587.600],
  ["TopMetal1", 1462.080, 75.600],
  ["TopMetal1", 1462.080, 151.200],
  ["TopMetal1", 1462.080, 226.800],
  ["TopMetal1", 1462.080, 302.400],
  ["TopMetal1", 1462.080, 378.000],
  ["TopMetal1", 1462.080, 453.600],
  ["TopMetal1", 1462.080, 529.200],
  ["TopMetal1", 1462.080, 604.800],
  ["TopMetal1", 1462.080, 680.400],
  ["TopMetal1", 1462.080, 756.000],
  ["TopMetal1", 1462.080, 831.600],
  ["TopMetal1", 1462.080, 907.200],
  ["TopMetal1", 1462.080, 982.800],
  ["TopMetal1", 1462.080, 1058.400],
  ["TopMetal1", 1462.080, 1134.000],
  ["TopMetal1", 1462.080, 1209.600],
  ["TopMetal1", 1462.080, 1285.200],
  ["TopMetal1", 1462.080, 1360.800],
  ["TopMetal1", 1462.080, 1436.400],
  ["TopMetal1", 1462.080, 1512.000],
  ["TopMetal1", 1462.080, 1587.600],
  ["TopMetal1", 1537.680, 75.600],
  ["TopMetal1", 1537.680, 151.200],
  ["TopMetal1", 1537.680, 226.800],
  ["TopMetal1", 1537.680, 302.400],
  ["TopMetal1", 1537.680, 378.000],
  ["TopMetal1", 1537.680, 453.600],
  ["TopMetal1", 1537.680, 529.200],
  ["TopMetal1", 1537.680, 604.800],
  ["TopMetal1", 1537.680, 680.400],
  ["TopMetal1", 1537.680, 756.000],
  ["TopMetal1", 1537.680, 831.600],
  ["TopMetal1", 1537.680, 907.200],
  ["TopMetal1", 1537.680, 982.800],
  ["TopMetal1", 1537.680, 1058.400],
  ["TopMetal1", 1537.680, 1134.000],
  ["TopMetal1", 1537.680, 1209.600],
  ["TopMetal1", 1537.680, 1285.200],
  ["TopMetal1", 1537.680, 1360.800],
  ["TopMetal1", 1537.680, 1436.400],
  ["TopMetal1", 1537.680, 1512.000],
  ["TopMetal1", 1537.680, 1587.600],
  ["TopMetal1", 1613.280, 75.600],
  ["TopMetal1", 1613.280, 151.200],
  ["TopMetal1", 1613.280, 226.800],
  ["TopMetal1", 1613.280, 302.400],
  ["TopMetal1", 1613.280, 378.000],
  ["TopMetal1", 1613.280, 453.600],
  ["TopMetal1", 1613.280, 529.200],
  ["TopMetal1", 1613.280, 604.800],
  ["TopMetal1", 1613.280, 680.400],
  ["TopMetal1", 1613.280, 756.000],
  ["TopMetal1", 1613.280, 831.600],
  ["TopMetal1", 1613.280, 907.200],
  ["TopMetal1", 1613.280, 982.800],
  ["TopMetal1", 1613.280, 1058.400],
  ["TopMetal1", 1613.280, 1134.000],
  ["TopMetal1", 1613.280, 1209.600],
  ["TopMetal1", 1613.280, 1285.200],
  ["TopMetal1", 1613.280, 1360.800],
  ["TopMetal1", 1613.280, 1436.400],
  ["TopMetal1", 1613.280, 1512.000],
  ["TopMetal1", 1613.280, 1587.600],
  ["TopMetal1", 1688.880, 75.600],
  ["TopMetal1", 1688.880, 151.200],
  ["TopMetal1", 1688.880, 226.800],
  ["TopMetal1", 1688.880, 302.400],
  ["TopMetal1", 1688.880, 378.000],
  ["TopMetal1", 1688.880, 453.600],
  ["TopMetal1", 1688.880, 529.200],
  ["TopMetal1", 1688.880, 604.800],
  ["TopMetal1", 1688.880, 680.400],
  ["TopMetal1", 1688.880, 756.000],
  ["TopMetal1", 1688.880, 831.600],
  ["TopMetal1", 1688.880, 907.200],
  ["TopMetal1", 1688.880, 982.800],
  ["TopMetal1", 1688.880, 1058.400],
  ["TopMetal1", 1688.880, 1134.000],
  ["TopMetal1", 1688.880, 1209.600],
  ["TopMetal1", 1688.880, 1285.200],
  ["TopMetal1", 1688.880, 1360.800],
  ["TopMetal1", 1688.880, 1436.400],
  ["TopMetal1", 1688.880, 1512.000],
  ["TopMetal1", 1688.880, 1587.600],
  ["TopMetal1", 1764.480, 75.600],
  ["TopMetal1", 1764.480, 151.200],
  ["TopMetal1", 1764.480, 226.800],
  ["TopMetal1", 1764.480, 302.400],
  ["TopMetal1", 1764.480, 378.000],
  ["TopMetal1", 1764.480, 453.600],
  ["TopMetal1", 1764.480, 529.200],
  ["TopMetal1", 1764.480, 604.800],
  ["TopMetal1", 1764.480, 680.400],
  ["TopMetal1", 1764.480, 756.000],
  ["TopMetal1", 1764.480, 831.600],
  ["TopMetal1", 1764.480, 907.200],
  ["TopMetal1", 1764.480, 982.800],
  ["TopMetal1", 1764.480, 1058.400],
  ["TopMetal1", 1764.480, 1134.000],
  ["TopMetal1", 1764.480, 1209.600],
  ["TopMetal1", 1764.480, 1285.200],
  ["TopMetal1", 1764.480, 1360.800],
  ["TopMetal1", 1764.480, 1436.400],
  ["TopMetal1", 1764.480, 1512.000],
  ["TopMetal1", 1764.480, 1587.600],
  ["TopMetal1", 1840.080, 75.600],
  ["TopMetal1", 1840.080, 151.200],
  ["TopMetal1", 1840.080, 226.800],
  ["TopMetal1", 1840.080, 302.400],
  ["TopMetal1", 1840.080, 378.000],
  ["TopMetal1", 1840.080, 453.600],
  ["TopMetal1", 1840.080, 529.200],
  ["TopMetal1", 1840.080, 604.800],
  ["TopMetal1", 1840.080, 680.400],
  ["TopMetal1", 1840.080, 756.000],
  ["TopMetal1", 1840.080, 831.600],
  ["TopMetal1", 1840.080, 907.200],
  ["TopMetal1", 1840.080, 982.800],
  ["TopMetal1", 1840.080, 1058.400],
  ["TopMetal1", 1840.080, 1134.000],
  ["TopMetal1", 1840.080, 1209.600],
  ["TopMetal1", 1840.080, 1285.200],
  ["TopMetal1", 1840.080, 1360.800],
  ["TopMetal1", 1840.080, 1436.400],
  ["TopMetal1", 1840.080, 1512.000],
  ["TopMetal1", 1840.080, 1587.600],
  ["TopMetal1", 1915.680, 75.600],
  ["TopMetal1", 1915.680, 151.200],
  ["TopMetal1", 1915.680, 226.800],
  ["TopMetal1", 1915.680, 302.400],
  ["TopMetal1", 1915.680, 378.000],
  ["TopMetal1", 1915.680, 453.600],
  ["TopMetal1", 1915.680, 529.200],
  ["TopMetal1", 1915.680, 604.800],
  ["TopMetal1", 1915.680, 680.400],
  ["TopMetal1", 1915.680, 756.000],
  ["TopMetal1", 1915.680, 831.600],
  ["TopMetal1", 1915.680, 907.200],
  ["TopMetal1", 1915.680, 982.800],
  ["TopMetal1", 1915.680, 1058.400],
  ["TopMetal1", 1915.680, 1134.000],
  ["TopMetal1", 1915.680, 1209.600],
  ["TopMetal1", 1915.680, 1285.200],
  ["TopMetal1", 1915.680, 1360.800],
  ["TopMetal1", 1915.680, 1436.400],
  ["TopMetal1", 1915.680, 1512.000],
  ["TopMetal1", 1915.680, 1587.600],
  ["TopMetal1", 1991.280, 75.600],
  ["TopMetal1", 1991.280, 151.200],
  ["TopMetal1", 1991.280, 226.800],
  ["TopMetal1", 1991.280, 302.400],
  ["TopMetal1", 1991.280, 378.000],
  ["TopMetal1", 1991.280, 453.600],
  ["TopMetal1", 1991.280, 529.200],
  ["TopMetal1", 1991.280, 604.800],
  ["TopMetal1", 1991.280, 680.400],
  ["TopMetal1", 1991.280, 756.000],
  ["TopMetal1", 1991.280, 831.600],
  ["TopMetal1", 1991.280, 907.200],
  ["TopMetal1", 1991.280, 982.800],
  ["TopMetal1", 1991.280, 1058.400],
  ["TopMetal1", 1991.280, 1134.000],
  ["TopMetal1", 1991.280, 1209.600],
  ["TopMetal1", 1991.280, 1285.200],
  ["TopMetal1", 1991.280, 1360.800],
  ["TopMetal1", 1991.280, 1436.400],
  ["TopMetal1", 1991.280, 1512.000],
  ["TopMetal1", 1991.280, 1587.600],
  ["TopMetal1", 2066.880, 75.600],
  ["TopMetal1", 2066.880, 151.200],
  ["TopMetal1", 2066.880, 226.800],
  ["TopMetal1", 2066.880, 302.400],
  ["TopMetal1", 2066.880, 378.000],
  ["TopMetal1", 2066.880, 453.600],
  ["TopMetal1", 2066.880, 529.200],
  ["TopMetal1", 2066.880, 604.800],
  ["TopMetal1", 2066.880, 680.400],
  ["TopMetal1", 2066.880, 756.000],
  ["TopMetal1", 2066.880, 831.600],
  ["TopMetal1", 2066.880, 907.200],
  ["TopMetal1", 2066.880, 982.800],
  ["TopMetal1", 2066.880, 1058.400],
  ["TopMetal1", 2066.880, 1134.000],
  ["TopMetal1", 2066.880, 1209.600],
  ["TopMetal1", 2066.880, 1285.200],
  ["TopMetal1", 2066.880, 1360.800],
  ["TopMetal1", 2066.880, 1436.400],
  ["TopMetal1", 2066.880, 1512.000],
  ["TopMetal1", 2066.880, 1587.600],
]
