# Written by checks/power/sources.tcl from build/serrana_htf/grid.odb. Do not edit.
# The chip's grid lands on every TopMetal2 strap every 302.4 um.
[power]
sources.VDD = [
  ["TopMetal2", 151.2, 61.34], ["TopMetal2", 453.6, 61.34], ["TopMetal2", 756, 61.34], ["TopMetal2", 1058.4, 61.34], ["TopMetal2", 1360.8, 61.34], ["TopMetal2", 1663.2, 61.34], ["TopMetal2", 1965.6, 61.34], ["TopMetal2", 2268, 61.34], ["TopMetal2", 2570.4, 61.34], ["TopMetal2", 2872.8, 61.34], ["TopMetal2", 3175.2, 61.34], ["TopMetal2", 3477.6, 61.34], ["TopMetal2", 3780, 61.34], ["TopMetal2", 4082.4, 61.34], ["TopMetal2", 4384.8, 61.34], ["TopMetal2", 4687.2, 61.34], ["TopMetal2", 4989.6, 61.34], ["TopMetal2", 5292, 61.34], ["TopMetal2", 5594.4, 61.34], ["TopMetal2", 5896.8, 61.34],
  ["TopMetal2", 151.2, 121.34], ["TopMetal2", 453.6, 121.34], ["TopMetal2", 756, 121.34], ["TopMetal2", 1058.4, 121.34], ["TopMetal2", 1360.8, 121.34], ["TopMetal2", 1663.2, 121.34], ["TopMetal2", 1965.6, 121.34], ["TopMetal2", 2268, 121.34], ["TopMetal2", 2570.4, 121.34], ["TopMetal2", 2872.8, 121.34], ["TopMetal2", 3175.2, 121.34], ["TopMetal2", 3477.6, 121.34], ["TopMetal2", 3780, 121.34], ["TopMetal2", 4082.4, 121.34], ["TopMetal2", 4384.8, 121.34], ["TopMetal2", 4687.2, 121.34], ["TopMetal2", 4989.6, 121.34], ["TopMetal2", 5292, 121.34], ["TopMetal2", 5594.4, 121.34], ["TopMetal2", 5896.8, 121.34],
  ["TopMetal2", 151.2, 181.34], ["TopMetal2", 453.6, 181.34], ["TopMetal2", 756, 181.34], ["TopMetal2", 1058.4, 181.34], ["TopMetal2", 1360.8, 181.34], ["TopMetal2", 1663.2, 181.34], ["TopMetal2", 1965.6, 181.34], ["TopMetal2", 2268, 181.34], ["TopMetal2", 2570.4, 181.34], ["TopMetal2", 2872.8, 181.34], ["TopMetal2", 3175.2, 181.34], ["TopMetal2", 3477.6, 181.34], ["TopMetal2", 3780, 181.34], ["TopMetal2", 4082.4, 181.34], ["TopMetal2", 4384.8, 181.34], ["TopMetal2", 4687.2, 181.34], ["TopMetal2", 4989.6, 181.34], ["TopMetal2", 5292, 181.34], ["TopMetal2", 5594.4, 181.34], ["TopMetal2", 5896.8, 181.34],
  ["TopMetal2", 151.2, 241.34], ["TopMetal2", 453.6, 241.34], ["TopMetal2", 756, 241.34], ["TopMetal2", 1058.4, 241.34], ["TopMetal2", 1360.8, 241.34], ["TopMetal2", 1663.2, 241.34], ["TopMetal2", 1965.6, 241.34], ["TopMetal2", 2268, 241.34], ["TopMetal2", 2570.4, 241.34], ["TopMetal2", 2872.8, 241.34], ["TopMetal2", 3175.2, 241.34], ["TopMetal2", 3477.6, 241.34], ["TopMetal2", 3780, 241.34], ["TopMetal2", 4082.4, 241.34], ["TopMetal2", 4384.8, 241.34], ["TopMetal2", 4687.2, 241.34], ["TopMetal2", 4989.6, 241.34], ["TopMetal2", 5292, 241.34], ["TopMetal2", 5594.4, 241.34], ["TopMetal2", 5896.8, 241.34],
  ["TopMetal2", 151.2, 301.34], ["TopMetal2", 453.6, 301.34], ["TopMetal2", 756, 301.34], ["TopMetal2", 1058.4, 301.34], ["TopMetal2", 1360.8, 301.34], ["TopMetal2", 1663.2, 301.34], ["TopMetal2", 1965.6, 301.34], ["TopMetal2", 2268, 301.34], ["TopMetal2", 2570.4, 301.34], ["TopMetal2", 2872.8, 301.34], ["TopMetal2", 3175.2, 301.34], ["TopMetal2", 3477.6, 301.34], ["TopMetal2", 3780, 301.34], ["TopMetal2", 4082.4, 301.34], ["TopMetal2", 4384.8, 301.34], ["TopMetal2", 4687.2, 301.34], ["TopMetal2", 4989.6, 301.34], ["TopMetal2", 5292, 301.34], ["TopMetal2", 5594.4, 301.34], ["TopMetal2", 5896.8, 301.34],
  ["TopMetal2", 151.2, 361.34], ["TopMetal2", 453.6, 361.34], ["TopMetal2", 756, 361.34], ["TopMetal2", 1058.4, 361.34], ["TopMetal2", 1360.8, 361.34], ["TopMetal2", 1663.2, 361.34], ["TopMetal2", 1965.6, 361.34], ["TopMetal2", 2268, 361.34], ["TopMetal2", 2570.4, 361.34], ["TopMetal2", 2872.8, 361.34], ["TopMetal2", 3175.2, 361.34], ["TopMetal2", 3477.6, 361.34], ["TopMetal2", 3780, 361.34], ["TopMetal2", 4082.4, 361.34], ["TopMetal2", 4384.8, 361.34], ["TopMetal2", 4687.2, 361.34], ["TopMetal2", 4989.6, 361.34], ["TopMetal2", 5292, 361.34], ["TopMetal2", 5594.4, 361.34], ["TopMetal2", 5896.8, 361.34],
  ["TopMetal2", 151.2, 421.34], ["TopMetal2", 453.6, 421.34], ["TopMetal2", 756, 421.34], ["TopMetal2", 1058.4, 421.34], ["TopMetal2", 1360.8, 421.34], ["TopMetal2", 1663.2, 421.34], ["TopMetal2", 1965.6, 421.34], ["TopMetal2", 2268, 421.34], ["TopMetal2", 2570.4, 421.34], ["TopMetal2", 2872.8, 421.34], ["TopMetal2", 3175.2, 421.34], ["TopMetal2", 3477.6, 421.34], ["TopMetal2", 3780, 421.34], ["TopMetal2", 4082.4, 421.34], ["TopMetal2", 4384.8, 421.34], ["TopMetal2", 4687.2, 421.34], ["TopMetal2", 4989.6, 421.34], ["TopMetal2", 5292, 421.34], ["TopMetal2", 5594.4, 421.34], ["TopMetal2", 5896.8, 421.34],
  ["TopMetal2", 151.2, 481.34], ["TopMetal2", 453.6, 481.34], ["TopMetal2", 756, 481.34], ["TopMetal2", 1058.4, 481.34], ["TopMetal2", 1360.8, 481.34], ["TopMetal2", 1663.2, 481.34], ["TopMetal2", 1965.6, 481.34], ["TopMetal2", 2268, 481.34], ["TopMetal2", 2570.4, 481.34], ["TopMetal2", 2872.8, 481.34], ["TopMetal2", 3175.2, 481.34], ["TopMetal2", 3477.6, 481.34], ["TopMetal2", 3780, 481.34], ["TopMetal2", 4082.4, 481.34], ["TopMetal2", 4384.8, 481.34], ["TopMetal2", 4687.2, 481.34], ["TopMetal2", 4989.6, 481.34], ["TopMetal2", 5292, 481.34], ["TopMetal2", 5594.4, 481.34], ["TopMetal2", 5896.8, 481.34],
  ["TopMetal2", 151.2, 541.34], ["TopMetal2", 453.6, 541.34], ["TopMetal2", 756, 541.34], ["TopMetal2", 1058.4, 541.34], ["TopMetal2", 1360.8, 541.34], ["TopMetal2", 1663.2, 541.34], ["TopMetal2", 1965.6, 541.34], ["TopMetal2", 2268, 541.34], ["TopMetal2", 2570.4, 541.34], ["TopMetal2", 2872.8, 541.34], ["TopMetal2", 3175.2, 541.34], ["TopMetal2", 3477.6, 541.34], ["TopMetal2", 3780, 541.34], ["TopMetal2", 4082.4, 541.34], ["TopMetal2", 4384.8, 541.34], ["TopMetal2", 4687.2, 541.34], ["TopMetal2", 4989.6, 541.34], ["TopMetal2", 5292, 541.34], ["TopMetal2", 5594.4, 541.34], ["TopMetal2", 5896.8, 541.34],
  ["TopMetal2", 151.2, 601.34], ["TopMetal2", 453.6, 601.34], ["TopMetal2", 756, 601.34], ["TopMetal2", 1058.4, 601.34], ["TopMetal2", 1360.8, 601.34], ["TopMetal2", 1663.2, 601.34], ["TopMetal2", 1965.6, 601.34], ["TopMetal2", 2268, 601.34], ["TopMetal2", 2570.4, 601.34], ["TopMetal2", 2872.8, 601.34], ["TopMetal2", 3175.2, 601.34], ["TopMetal2", 3477.6, 601.34], ["TopMetal2", 3780, 601.34], ["TopMetal2", 4082.4, 601.34], ["TopMetal2", 4384.8, 601.34], ["TopMetal2", 4687.2, 601.34], ["TopMetal2", 4989.6, 601.34], ["TopMetal2", 5292, 601.34], ["TopMetal2", 5594.4, 601.34], ["TopMetal2", 5896.8, 601.34],
  ["TopMetal2", 151.2, 661.34], ["TopMetal2", 453.6, 661.34], ["TopMetal2", 756, 661.34], ["TopMetal2", 1058.4, 661.34], ["TopMetal2", 1360.8, 661.34], ["TopMetal2", 1663.2, 661.34], ["TopMetal2", 1965.6, 661.34], ["TopMetal2", 2268, 661.34], ["TopMetal2", 2570.4, 661.34], ["TopMetal2", 2872.8, 661.34], ["TopMetal2", 3175.2, 661.34], ["TopMetal2", 3477.6, 661.34], ["TopMetal2", 3780, 661.34], ["TopMetal2", 4082.4, 661.34], ["TopMetal2", 4384.8, 661.34], ["TopMetal2", 4687.2, 661.34], ["TopMetal2", 4989.6, 661.34], ["TopMetal2", 5292, 661.34], ["TopMetal2", 5594.4, 661.34], ["TopMetal2", 5896.8, 661.34],
  ["TopMetal2", 151.2, 721.34], ["TopMetal2", 453.6, 721.34], ["TopMetal2", 756, 721.34], ["TopMetal2", 1058.4, 721.34], ["TopMetal2", 1360.8, 721.34], ["TopMetal2", 1663.2, 721.34], ["TopMetal2", 1965.6, 721.34], ["TopMetal2", 2268, 721.34], ["TopMetal2", 2570.4, 721.34], ["TopMetal2", 2872.8, 721.34], ["TopMetal2", 3175.2, 721.34], ["TopMetal2", 3477.6, 721.34], ["TopMetal2", 3780, 721.34], ["TopMetal2", 4082.4, 721.34], ["TopMetal2", 4384.8, 721.34], ["TopMetal2", 4687.2, 721.34], ["TopMetal2", 4989.6, 721.34], ["TopMetal2", 5292, 721.34], ["TopMetal2", 5594.4, 721.34], ["TopMetal2", 5896.8, 721.34],
  ["TopMetal2", 151.2, 781.34], ["TopMetal2", 453.6, 781.34], ["TopMetal2", 756, 781.34], ["TopMetal2", 1058.4, 781.34], ["TopMetal2", 1360.8, 781.34], ["TopMetal2", 1663.2, 781.34], ["TopMetal2", 1965.6, 781.34], ["TopMetal2", 2268, 781.34], ["TopMetal2", 2570.4, 781.34], ["TopMetal2", 2872.8, 781.34], ["TopMetal2", 3175.2, 781.34], ["TopMetal2", 3477.6, 781.34], ["TopMetal2", 3780, 781.34], ["TopMetal2", 4082.4, 781.34], ["TopMetal2", 4384.8, 781.34], ["TopMetal2", 4687.2, 781.34], ["TopMetal2", 4989.6, 781.34], ["TopMetal2", 5292, 781.34], ["TopMetal2", 5594.4, 781.34], ["TopMetal2", 5896.8, 781.34],
  ["TopMetal2", 151.2, 841.34], ["TopMetal2", 453.6, 841.34], ["TopMetal2", 756, 841.34], ["TopMetal2", 1058.4, 841.34], ["TopMetal2", 1360.8, 841.34], ["TopMetal2", 1663.2, 841.34], ["TopMetal2", 1965.6, 841.34], ["TopMetal2", 2268, 841.34], ["TopMetal2", 2570.4, 841.34], ["TopMetal2", 2872.8, 841.34], ["TopMetal2", 3175.2, 841.34], ["TopMetal2", 3477.6, 841.34], ["TopMetal2", 3780, 841.34], ["TopMetal2", 4082.4, 841.34], ["TopMetal2", 4384.8, 841.34], ["TopMetal2", 4687.2, 841.34], ["TopMetal2", 4989.6, 841.34], ["TopMetal2", 5292, 841.34], ["TopMetal2", 5594.4, 841.34], ["TopMetal2", 5896.8, 841.34],
  ["TopMetal2", 151.2, 901.34], ["TopMetal2", 453.6, 901.34], ["TopMetal2", 756, 901.34], ["TopMetal2", 1058.4, 901.34], ["TopMetal2", 1360.8, 901.34], ["TopMetal2", 1663.2, 901.34], ["TopMetal2", 1965.6, 901.34], ["TopMetal2", 2268, 901.34], ["TopMetal2", 2570.4, 901.34], ["TopMetal2", 2872.8, 901.34], ["TopMetal2", 3175.2, 901.34], ["TopMetal2", 3477.6, 901.34], ["TopMetal2", 3780, 901.34], ["TopMetal2", 4082.4, 901.34], ["TopMetal2", 4384.8, 901.34], ["TopMetal2", 4687.2, 901.34], ["TopMetal2", 4989.6, 901.34], ["TopMetal2", 5292, 901.34], ["TopMetal2", 5594.4, 901.34], ["TopMetal2", 5896.8, 901.34],
]
sources.VSS = [
  ["TopMetal2", 151.2, 31.34], ["TopMetal2", 453.6, 31.34], ["TopMetal2", 756, 31.34], ["TopMetal2", 1058.4, 31.34], ["TopMetal2", 1360.8, 31.34], ["TopMetal2", 1663.2, 31.34], ["TopMetal2", 1965.6, 31.34], ["TopMetal2", 2268, 31.34], ["TopMetal2", 2570.4, 31.34], ["TopMetal2", 2872.8, 31.34], ["TopMetal2", 3175.2, 31.34], ["TopMetal2", 3477.6, 31.34], ["TopMetal2", 3780, 31.34], ["TopMetal2", 4082.4, 31.34], ["TopMetal2", 4384.8, 31.34], ["TopMetal2", 4687.2, 31.34], ["TopMetal2", 4989.6, 31.34], ["TopMetal2", 5292, 31.34], ["TopMetal2", 5594.4, 31.34], ["TopMetal2", 5896.8, 31.34],
  ["TopMetal2", 151.2, 91.34], ["TopMetal2", 453.6, 91.34], ["TopMetal2", 756, 91.34], ["TopMetal2", 1058.4, 91.34], ["TopMetal2", 1360.8, 91.34], ["TopMetal2", 1663.2, 91.34], ["TopMetal2", 1965.6, 91.34], ["TopMetal2", 2268, 91.34], ["TopMetal2", 2570.4, 91.34], ["TopMetal2", 2872.8, 91.34], ["TopMetal2", 3175.2, 91.34], ["TopMetal2", 3477.6, 91.34], ["TopMetal2", 3780, 91.34], ["TopMetal2", 4082.4, 91.34], ["TopMetal2", 4384.8, 91.34], ["TopMetal2", 4687.2, 91.34], ["TopMetal2", 4989.6, 91.34], ["TopMetal2", 5292, 91.34], ["TopMetal2", 5594.4, 91.34], ["TopMetal2", 5896.8, 91.34],
  ["TopMetal2", 151.2, 151.34], ["TopMetal2", 453.6, 151.34], ["TopMetal2", 756, 151.34], ["TopMetal2", 1058.4, 151.34], ["TopMetal2", 1360.8, 151.34], ["TopMetal2", 1663.2, 151.34], ["TopMetal2", 1965.6, 151.34], ["TopMetal2", 2268, 151.34], ["TopMetal2", 2570.4, 151.34], ["TopMetal2", 2872.8, 151.34], ["TopMetal2", 3175.2, 151.34], ["TopMetal2", 3477.6, 151.34], ["TopMetal2", 3780, 151.34], ["TopMetal2", 4082.4, 151.34], ["TopMetal2", 4384.8, 151.34], ["TopMetal2", 4687.2, 151.34], ["TopMetal2", 4989.6, 151.34], ["TopMetal2", 5292, 151.34], ["TopMetal2", 5594.4, 151.34], ["TopMetal2", 5896.8, 151.34],
  ["TopMetal2", 151.2, 211.34], ["TopMetal2", 453.6, 211.34], ["TopMetal2", 756, 211.34], ["TopMetal2", 1058.4, 211.34], ["TopMetal2", 1360.8, 211.34], ["TopMetal2", 1663.2, 211.34], ["TopMetal2", 1965.6, 211.34], ["TopMetal2", 2268, 211.34], ["TopMetal2", 2570.4, 211.34], ["TopMetal2", 2872.8, 211.34], ["TopMetal2", 3175.2, 211.34], ["TopMetal2", 3477.6, 211.34], ["TopMetal2", 3780, 211.34], ["TopMetal2", 4082.4, 211.34], ["TopMetal2", 4384.8, 211.34], ["TopMetal2", 4687.2, 211.34], ["TopMetal2", 4989.6, 211.34], ["TopMetal2", 5292, 211.34], ["TopMetal2", 5594.4, 211.34], ["TopMetal2", 5896.8, 211.34],
  ["TopMetal2", 151.2, 271.34], ["TopMetal2", 453.6, 271.34], ["TopMetal2", 756, 271.34], ["TopMetal2", 1058.4, 271.34], ["TopMetal2", 1360.8, 271.34], ["TopMetal2", 1663.2, 271.34], ["TopMetal2", 1965.6, 271.34], ["TopMetal2", 2268, 271.34], ["TopMetal2", 2570.4, 271.34], ["TopMetal2", 2872.8, 271.34], ["TopMetal2", 3175.2, 271.34], ["TopMetal2", 3477.6, 271.34], ["TopMetal2", 3780, 271.34], ["TopMetal2", 4082.4, 271.34], ["TopMetal2", 4384.8, 271.34], ["TopMetal2", 4687.2, 271.34], ["TopMetal2", 4989.6, 271.34], ["TopMetal2", 5292, 271.34], ["TopMetal2", 5594.4, 271.34], ["TopMetal2", 5896.8, 271.34],
  ["TopMetal2", 151.2, 331.34], ["TopMetal2", 453.6, 331.34], ["TopMetal2", 756, 331.34], ["TopMetal2", 1058.4, 331.34], ["TopMetal2", 1360.8, 331.34], ["TopMetal2", 1663.2, 331.34], ["TopMetal2", 1965.6, 331.34], ["TopMetal2", 2268, 331.34], ["TopMetal2", 2570.4, 331.34], ["TopMetal2", 2872.8, 331.34], ["TopMetal2", 3175.2, 331.34], ["TopMetal2", 3477.6, 331.34], ["TopMetal2", 3780, 331.34], ["TopMetal2", 4082.4, 331.34], ["TopMetal2", 4384.8, 331.34], ["TopMetal2", 4687.2, 331.34], ["TopMetal2", 4989.6, 331.34], ["TopMetal2", 5292, 331.34], ["TopMetal2", 5594.4, 331.34], ["TopMetal2", 5896.8, 331.34],
  ["TopMetal2", 151.2, 391.34], ["TopMetal2", 453.6, 391.34], ["TopMetal2", 756, 391.34], ["TopMetal2", 1058.4, 391.34], ["TopMetal2", 1360.8, 391.34], ["TopMetal2", 1663.2, 391.34], ["TopMetal2", 1965.6, 391.34], ["TopMetal2", 2268, 391.34], ["TopMetal2", 2570.4, 391.34], ["TopMetal2", 2872.8, 391.34], ["TopMetal2", 3175.2, 391.34], ["TopMetal2", 3477.6, 391.34], ["TopMetal2", 3780, 391.34], ["TopMetal2", 4082.4, 391.34], ["TopMetal2", 4384.8, 391.34], ["TopMetal2", 4687.2, 391.34], ["TopMetal2", 4989.6, 391.34], ["TopMetal2", 5292, 391.34], ["TopMetal2", 5594.4, 391.34], ["TopMetal2", 5896.8, 391.34],
  ["TopMetal2", 151.2, 451.34], ["TopMetal2", 453.6, 451.34], ["TopMetal2", 756, 451.34], ["TopMetal2", 1058.4, 451.34], ["TopMetal2", 1360.8, 451.34], ["TopMetal2", 1663.2, 451.34], ["TopMetal2", 1965.6, 451.34], ["TopMetal2", 2268, 451.34], ["TopMetal2", 2570.4, 451.34], ["TopMetal2", 2872.8, 451.34], ["TopMetal2", 3175.2, 451.34], ["TopMetal2", 3477.6, 451.34], ["TopMetal2", 3780, 451.34], ["TopMetal2", 4082.4, 451.34], ["TopMetal2", 4384.8, 451.34], ["TopMetal2", 4687.2, 451.34], ["TopMetal2", 4989.6, 451.34], ["TopMetal2", 5292, 451.34], ["TopMetal2", 5594.4, 451.34], ["TopMetal2", 5896.8, 451.34],
  ["TopMetal2", 151.2, 511.34], ["TopMetal2", 453.6, 511.34], ["TopMetal2", 756, 511.34], ["TopMetal2", 1058.4, 511.34], ["TopMetal2", 1360.8, 511.34], ["TopMetal2", 1663.2, 511.34], ["TopMetal2", 1965.6, 511.34], ["TopMetal2", 2268, 511.34], ["TopMetal2", 2570.4, 511.34], ["TopMetal2", 2872.8, 511.34], ["TopMetal2", 3175.2, 511.34], ["TopMetal2", 3477.6, 511.34], ["TopMetal2", 3780, 511.34], ["TopMetal2", 4082.4, 511.34], ["TopMetal2", 4384.8, 511.34], ["TopMetal2", 4687.2, 511.34], ["TopMetal2", 4989.6, 511.34], ["TopMetal2", 5292, 511.34], ["TopMetal2", 5594.4, 511.34], ["TopMetal2", 5896.8, 511.34],
  ["TopMetal2", 151.2, 571.34], ["TopMetal2", 453.6, 571.34], ["TopMetal2", 756, 571.34], ["TopMetal2", 1058.4, 571.34], ["TopMetal2", 1360.8, 571.34], ["TopMetal2", 1663.2, 571.34], ["TopMetal2", 1965.6, 571.34], ["TopMetal2", 2268, 571.34], ["TopMetal2", 2570.4, 571.34], ["TopMetal2", 2872.8, 571.34], ["TopMetal2", 3175.2, 571.34], ["TopMetal2", 3477.6, 571.34], ["TopMetal2", 3780, 571.34], ["TopMetal2", 4082.4, 571.34], ["TopMetal2", 4384.8, 571.34], ["TopMetal2", 4687.2, 571.34], ["TopMetal2", 4989.6, 571.34], ["TopMetal2", 5292, 571.34], ["TopMetal2", 5594.4, 571.34], ["TopMetal2", 5896.8, 571.34],
  ["TopMetal2", 151.2, 631.34], ["TopMetal2", 453.6, 631.34], ["TopMetal2", 756, 631.34], ["TopMetal2", 1058.4, 631.34], ["TopMetal2", 1360.8, 631.34], ["TopMetal2", 1663.2, 631.34], ["TopMetal2", 1965.6, 631.34], ["TopMetal2", 2268, 631.34], ["TopMetal2", 2570.4, 631.34], ["TopMetal2", 2872.8, 631.34], ["TopMetal2", 3175.2, 631.34], ["TopMetal2", 3477.6, 631.34], ["TopMetal2", 3780, 631.34], ["TopMetal2", 4082.4, 631.34], ["TopMetal2", 4384.8, 631.34], ["TopMetal2", 4687.2, 631.34], ["TopMetal2", 4989.6, 631.34], ["TopMetal2", 5292, 631.34], ["TopMetal2", 5594.4, 631.34], ["TopMetal2", 5896.8, 631.34],
  ["TopMetal2", 151.2, 691.34], ["TopMetal2", 453.6, 691.34], ["TopMetal2", 756, 691.34], ["TopMetal2", 1058.4, 691.34], ["TopMetal2", 1360.8, 691.34], ["TopMetal2", 1663.2, 691.34], ["TopMetal2", 1965.6, 691.34], ["TopMetal2", 2268, 691.34], ["TopMetal2", 2570.4, 691.34], ["TopMetal2", 2872.8, 691.34], ["TopMetal2", 3175.2, 691.34], ["TopMetal2", 3477.6, 691.34], ["TopMetal2", 3780, 691.34], ["TopMetal2", 4082.4, 691.34], ["TopMetal2", 4384.8, 691.34], ["TopMetal2", 4687.2, 691.34], ["TopMetal2", 4989.6, 691.34], ["TopMetal2", 5292, 691.34], ["TopMetal2", 5594.4, 691.34], ["TopMetal2", 5896.8, 691.34],
  ["TopMetal2", 151.2, 751.34], ["TopMetal2", 453.6, 751.34], ["TopMetal2", 756, 751.34], ["TopMetal2", 1058.4, 751.34], ["TopMetal2", 1360.8, 751.34], ["TopMetal2", 1663.2, 751.34], ["TopMetal2", 1965.6, 751.34], ["TopMetal2", 2268, 751.34], ["TopMetal2", 2570.4, 751.34], ["TopMetal2", 2872.8, 751.34], ["TopMetal2", 3175.2, 751.34], ["TopMetal2", 3477.6, 751.34], ["TopMetal2", 3780, 751.34], ["TopMetal2", 4082.4, 751.34], ["TopMetal2", 4384.8, 751.34], ["TopMetal2", 4687.2, 751.34], ["TopMetal2", 4989.6, 751.34], ["TopMetal2", 5292, 751.34], ["TopMetal2", 5594.4, 751.34], ["TopMetal2", 5896.8, 751.34],
  ["TopMetal2", 151.2, 811.34], ["TopMetal2", 453.6, 811.34], ["TopMetal2", 756, 811.34], ["TopMetal2", 1058.4, 811.34], ["TopMetal2", 1360.8, 811.34], ["TopMetal2", 1663.2, 811.34], ["TopMetal2", 1965.6, 811.34], ["TopMetal2", 2268, 811.34], ["TopMetal2", 2570.4, 811.34], ["TopMetal2", 2872.8, 811.34], ["TopMetal2", 3175.2, 811.34], ["TopMetal2", 3477.6, 811.34], ["TopMetal2", 3780, 811.34], ["TopMetal2", 4082.4, 811.34], ["TopMetal2", 4384.8, 811.34], ["TopMetal2", 4687.2, 811.34], ["TopMetal2", 4989.6, 811.34], ["TopMetal2", 5292, 811.34], ["TopMetal2", 5594.4, 811.34], ["TopMetal2", 5896.8, 811.34],
  ["TopMetal2", 151.2, 871.34], ["TopMetal2", 453.6, 871.34], ["TopMetal2", 756, 871.34], ["TopMetal2", 1058.4, 871.34], ["TopMetal2", 1360.8, 871.34], ["TopMetal2", 1663.2, 871.34], ["TopMetal2", 1965.6, 871.34], ["TopMetal2", 2268, 871.34], ["TopMetal2", 2570.4, 871.34], ["TopMetal2", 2872.8, 871.34], ["TopMetal2", 3175.2, 871.34], ["TopMetal2", 3477.6, 871.34], ["TopMetal2", 3780, 871.34], ["TopMetal2", 4082.4, 871.34], ["TopMetal2", 4384.8, 871.34], ["TopMetal2", 4687.2, 871.34], ["TopMetal2", 4989.6, 871.34], ["TopMetal2", 5292, 871.34], ["TopMetal2", 5594.4, 871.34], ["TopMetal2", 5896.8, 871.34],
  ["TopMetal2", 151.2, 931.34], ["TopMetal2", 453.6, 931.34], ["TopMetal2", 756, 931.34], ["TopMetal2", 1058.4, 931.34], ["TopMetal2", 1360.8, 931.34], ["TopMetal2", 1663.2, 931.34], ["TopMetal2", 1965.6, 931.34], ["TopMetal2", 2268, 931.34], ["TopMetal2", 2570.4, 931.34], ["TopMetal2", 2872.8, 931.34], ["TopMetal2", 3175.2, 931.34], ["TopMetal2", 3477.6, 931.34], ["TopMetal2", 3780, 931.34], ["TopMetal2", 4082.4, 931.34], ["TopMetal2", 4384.8, 931.34], ["TopMetal2", 4687.2, 931.34], ["TopMetal2", 4989.6, 931.34], ["TopMetal2", 5292, 931.34], ["TopMetal2", 5594.4, 931.34], ["TopMetal2", 5896.8, 931.34],
]
