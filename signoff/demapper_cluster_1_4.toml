# release 1.4's own part of the cluster's configuration

# each bump pad feeds its rail where that rail's M8 and M9 straps cross under it; the specification, section
# Floorplan and budgets, gives the bump grid
# the lists are written by make cluster-power-sources from the points of the floorplan's grid script
[power]
sources.VDD = [
  ["M9", 6.055, 29.420], ["M9", 6.055, 39.420], ["M9", 16.055, 29.420], ["M9", 16.055, 39.420],
  ["M9", 6.055, 129.420], ["M9", 6.055, 139.420], ["M9", 16.055, 129.420], ["M9", 16.055, 139.420],
  ["M9", 56.055, 79.420], ["M9", 56.055, 89.420], ["M9", 66.055, 79.420], ["M9", 66.055, 89.420],
  ["M9", 56.055, 179.420], ["M9", 56.055, 189.420], ["M9", 66.055, 179.420], ["M9", 66.055, 189.420],
  ["M9", 106.055, 29.420], ["M9", 106.055, 39.420], ["M9", 116.055, 29.420], ["M9", 116.055, 39.420],
  ["M9", 106.055, 129.420], ["M9", 106.055, 139.420], ["M9", 116.055, 129.420], ["M9", 116.055, 139.420],
  ["M9", 156.055, 79.420], ["M9", 156.055, 89.420], ["M9", 166.055, 79.420], ["M9", 166.055, 89.420],
  ["M9", 156.055, 179.420], ["M9", 156.055, 189.420], ["M9", 166.055, 179.420], ["M9", 166.055, 189.420],
  ["M9", 206.055, 29.420], ["M9", 206.055, 39.420], ["M9", 216.055, 29.420], ["M9", 216.055, 39.420],
  ["M9", 206.055, 129.420], ["M9", 206.055, 139.420], ["M9", 216.055, 129.420], ["M9", 216.055, 139.420],
  ["M9", 256.055, 79.420], ["M9", 256.055, 89.420], ["M9", 266.055, 79.420], ["M9", 266.055, 89.420],
  ["M9", 256.055, 179.420], ["M9", 256.055, 189.420], ["M9", 266.055, 179.420], ["M9", 266.055, 189.420],
  ["M9", 306.055, 29.420], ["M9", 306.055, 39.420], ["M9", 316.055, 29.420], ["M9", 316.055, 39.420],
  ["M9", 306.055, 129.420], ["M9", 306.055, 139.420], ["M9", 316.055, 129.420], ["M9", 316.055, 139.420],
  ["M9", 356.055, 79.420], ["M9", 356.055, 89.420], ["M9", 366.055, 79.420], ["M9", 366.055, 89.420],
  ["M9", 356.055, 179.420], ["M9", 356.055, 189.420], ["M9", 366.055, 179.420], ["M9", 366.055, 189.420],
  ["M9", 406.055, 29.420], ["M9", 406.055, 39.420], ["M9", 416.055, 29.420], ["M9", 416.055, 39.420],
  ["M9", 406.055, 129.420], ["M9", 406.055, 139.420], ["M9", 416.055, 129.420], ["M9", 416.055, 139.420],
  ["M9", 456.055, 79.420], ["M9", 456.055, 89.420], ["M9", 466.055, 79.420], ["M9", 466.055, 89.420],
  ["M9", 456.055, 179.420], ["M9", 456.055, 189.420], ["M9", 466.055, 179.420], ["M9", 466.055, 189.420],
  ["M9", 506.055, 29.420], ["M9", 506.055, 39.420], ["M9", 516.055, 29.420], ["M9", 516.055, 39.420],
  ["M9", 506.055, 129.420], ["M9", 506.055, 139.420], ["M9", 516.055, 129.420], ["M9", 516.055, 139.420],
  ["M9", 556.055, 79.420], ["M9", 556.055, 89.420], ["M9", 566.055, 79.420], ["M9", 566.055, 89.420],
  ["M9", 556.055, 179.420], ["M9", 556.055, 189.420], ["M9", 566.055, 179.420], ["M9", 566.055, 189.420],
  ["M9", 606.055, 29.420], ["M9", 606.055, 39.420], ["M9", 616.055, 29.420], ["M9", 616.055, 39.420],
  ["M9", 606.055, 129.420], ["M9", 606.055, 139.420], ["M9", 616.055, 129.420], ["M9", 616.055, 139.420],
  ["M9", 656.055, 79.420], ["M9", 656.055, 89.420], ["M9", 666.055, 79.420], ["M9", 666.055, 89.420],
  ["M9", 656.055, 179.420], ["M9", 656.055, 189.420], ["M9", 666.055, 179.420], ["M9", 666.055, 189.420],
  ["M9", 706.055, 29.420], ["M9", 706.055, 39.420], ["M9", 716.055, 29.420], ["M9", 716.055, 39.420],
  ["M9", 706.055, 129.420], ["M9", 706.055, 139.420], ["M9", 716.055, 129.420], ["M9", 716.055, 139.420],
  ["M9", 756.055, 79.420], ["M9", 756.055, 89.420], ["M9", 766.055, 79.420], ["M9", 766.055, 89.420],
  ["M9", 756.055, 179.420], ["M9", 756.055, 189.420], ["M9", 766.055, 179.420], ["M9", 766.055, 189.420],
  ["M9", 806.055, 29.420], ["M9", 806.055, 39.420], ["M9", 816.055, 29.420], ["M9", 816.055, 39.420],
  ["M9", 806.055, 129.420], ["M9", 806.055, 139.420], ["M9", 816.055, 129.420], ["M9", 816.055, 139.420],
  ["M9", 856.055, 79.420], ["M9", 856.055, 89.420], ["M9", 866.055, 79.420], ["M9", 866.055, 89.420],
  ["M9", 856.055, 179.420], ["M9", 856.055, 189.420], ["M9", 866.055, 179.420], ["M9", 866.055, 189.420],
  ["M9", 906.055, 29.420], ["M9", 906.055, 39.420], ["M9", 916.055, 29.420], ["M9", 916.055, 39.420],
  ["M9", 906.055, 129.420], ["M9", 906.055, 139.420], ["M9", 916.055, 129.420], ["M9", 916.055, 139.420],
  ["M9", 956.055, 79.420], ["M9", 956.055, 89.420], ["M9", 966.055, 79.420], ["M9", 966.055, 89.420],
  ["M9", 956.055, 179.420], ["M9", 956.055, 189.420], ["M9", 966.055, 179.420], ["M9", 966.055, 189.420],
  ["M9", 1006.055, 29.420], ["M9", 1006.055, 39.420], ["M9", 1016.055, 29.420], ["M9", 1016.055, 39.420],
  ["M9", 1006.055, 129.420], ["M9", 1006.055, 139.420], ["M9", 1016.055, 129.420], ["M9", 1016.055, 139.420],
  ["M9", 1056.055, 79.420], ["M9", 1056.055, 89.420], ["M9", 1066.055, 79.420], ["M9", 1066.055, 89.420],
  ["M9", 1056.055, 179.420], ["M9", 1056.055, 189.420], ["M9", 1066.055, 179.420], ["M9", 1066.055, 189.420],
  ["M9", 1106.055, 29.420], ["M9", 1106.055, 39.420], ["M9", 1116.055, 29.420], ["M9", 1116.055, 39.420],
  ["M9", 1106.055, 129.420], ["M9", 1106.055, 139.420], ["M9", 1116.055, 129.420], ["M9", 1116.055, 139.420],
  ["M9", 1156.055, 79.420], ["M9", 1156.055, 89.420], ["M9", 1166.055, 79.420], ["M9", 1166.055, 89.420],
  ["M9", 1156.055, 179.420], ["M9", 1156.055, 189.420], ["M9", 1166.055, 179.420], ["M9", 1166.055, 189.420],
  ["M9", 1206.055, 29.420], ["M9", 1206.055, 39.420], ["M9", 1216.055, 29.420], ["M9", 1216.055, 39.420],
  ["M9", 1206.055, 129.420], ["M9", 1206.055, 139.420], ["M9", 1216.055, 129.420], ["M9", 1216.055, 139.420],
  ["M9", 1256.055, 79.420], ["M9", 1256.055, 89.420], ["M9", 1266.055, 79.420], ["M9", 1266.055, 89.420],
  ["M9", 1256.055, 179.420], ["M9", 1256.055, 189.420], ["M9", 1266.055, 179.420], ["M9", 1266.055, 189.420],
]
sources.VSS = [
  ["M9", 1.055, 74.420], ["M9", 1.055, 84.420], ["M9", 11.055, 74.420], ["M9", 11.055, 84.420],
  ["M9", 1.055, 174.420], ["M9", 1.055, 184.420], ["M9", 11.055, 174.420], ["M9", 11.055, 184.420],
  ["M9", 51.055, 24.420], ["M9", 51.055, 34.420], ["M9", 61.055, 24.420], ["M9", 61.055, 34.420],
  ["M9", 51.055, 124.420], ["M9", 51.055, 134.420], ["M9", 61.055, 124.420], ["M9", 61.055, 134.420],
  ["M9", 101.055, 74.420], ["M9", 101.055, 84.420], ["M9", 111.055, 74.420], ["M9", 111.055, 84.420],
  ["M9", 101.055, 174.420], ["M9", 101.055, 184.420], ["M9", 111.055, 174.420], ["M9", 111.055, 184.420],
  ["M9", 151.055, 24.420], ["M9", 151.055, 34.420], ["M9", 161.055, 24.420], ["M9", 161.055, 34.420],
  ["M9", 151.055, 124.420], ["M9", 151.055, 134.420], ["M9", 161.055, 124.420], ["M9", 161.055, 134.420],
  ["M9", 201.055, 74.420], ["M9", 201.055, 84.420], ["M9", 211.055, 74.420], ["M9", 211.055, 84.420],
  ["M9", 201.055, 174.420], ["M9", 201.055, 184.420], ["M9", 211.055, 174.420], ["M9", 211.055, 184.420],
  ["M9", 251.055, 24.420], ["M9", 251.055, 34.420], ["M9", 261.055, 24.420], ["M9", 261.055, 34.420],
  ["M9", 251.055, 124.420], ["M9", 251.055, 134.420], ["M9", 261.055, 124.420], ["M9", 261.055, 134.420],
  ["M9", 301.055, 74.420], ["M9", 301.055, 84.420], ["M9", 311.055, 74.420], ["M9", 311.055, 84.420],
  ["M9", 301.055, 174.420], ["M9", 301.055, 184.420], ["M9", 311.055, 174.420], ["M9", 311.055, 184.420],
  ["M9", 351.055, 24.420], ["M9", 351.055, 34.420], ["M9", 361.055, 24.420], ["M9", 361.055, 34.420],
  ["M9", 351.055, 124.420], ["M9", 351.055, 134.420], ["M9", 361.055, 124.420], ["M9", 361.055, 134.420],
  ["M9", 401.055, 74.420], ["M9", 401.055, 84.420], ["M9", 411.055, 74.420], ["M9", 411.055, 84.420],
  ["M9", 401.055, 174.420], ["M9", 401.055, 184.420], ["M9", 411.055, 174.420], ["M9", 411.055, 184.420],
  ["M9", 451.055, 24.420], ["M9", 451.055, 34.420], ["M9", 461.055, 24.420], ["M9", 461.055, 34.420],
  ["M9", 451.055, 124.420], ["M9", 451.055, 134.420], ["M9", 461.055, 124.420], ["M9", 461.055, 134.420],
  ["M9", 501.055, 74.420], ["M9", 501.055, 84.420], ["M9", 511.055, 74.420], ["M9", 511.055, 84.420],
  ["M9", 501.055, 174.420], ["M9", 501.055, 184.420], ["M9", 511.055, 174.420], ["M9", 511.055, 184.420],
  ["M9", 551.055, 24.420], ["M9", 551.055, 34.420], ["M9", 561.055, 24.420], ["M9", 561.055, 34.420],
  ["M9", 551.055, 124.420], ["M9", 551.055, 134.420], ["M9", 561.055, 124.420], ["M9", 561.055, 134.420],
  ["M9", 601.055, 74.420], ["M9", 601.055, 84.420], ["M9", 611.055, 74.420], ["M9", 611.055, 84.420],
  ["M9", 601.055, 174.420], ["M9", 601.055, 184.420], ["M9", 611.055, 174.420], ["M9", 611.055, 184.420],
  ["M9", 651.055, 24.420], ["M9", 651.055, 34.420], ["M9", 661.055, 24.420], ["M9", 661.055, 34.420],
  ["M9", 651.055, 124.420], ["M9", 651.055, 134.420], ["M9", 661.055, 124.420], ["M9", 661.055, 134.420],
  ["M9", 701.055, 74.420], ["M9", 701.055, 84.420], ["M9", 711.055, 74.420], ["M9", 711.055, 84.420],
  ["M9", 701.055, 174.420], ["M9", 701.055, 184.420], ["M9", 711.055, 174.420], ["M9", 711.055, 184.420],
  ["M9", 751.055, 24.420], ["M9", 751.055, 34.420], ["M9", 761.055, 24.420], ["M9", 761.055, 34.420],
  ["M9", 751.055, 124.420], ["M9", 751.055, 134.420], ["M9", 761.055, 124.420], ["M9", 761.055, 134.420],
  ["M9", 801.055, 74.420], ["M9", 801.055, 84.420], ["M9", 811.055, 74.420], ["M9", 811.055, 84.420],
  ["M9", 801.055, 174.420], ["M9", 801.055, 184.420], ["M9", 811.055, 174.420], ["M9", 811.055, 184.420],
  ["M9", 851.055, 24.420], ["M9", 851.055, 34.420], ["M9", 861.055, 24.420], ["M9", 861.055, 34.420],
  ["M9", 851.055, 124.420], ["M9", 851.055, 134.420], ["M9", 861.055, 124.420], ["M9", 861.055, 134.420],
  ["M9", 901.055, 74.420], ["M9", 901.055, 84.420], ["M9", 911.055, 74.420], ["M9", 911.055, 84.420],
  ["M9", 901.055, 174.420], ["M9", 901.055, 184.420], ["M9", 911.055, 174.420], ["M9", 911.055, 184.420],
  ["M9", 951.055, 24.420], ["M9", 951.055, 34.420], ["M9", 961.055, 24.420], ["M9", 961.055, 34.420],
  ["M9", 951.055, 124.420], ["M9", 951.055, 134.420], ["M9", 961.055, 124.420], ["M9", 961.055, 134.420],
  ["M9", 1001.055, 74.420], ["M9", 1001.055, 84.420], ["M9", 1011.055, 74.420], ["M9", 1011.055, 84.420],
  ["M9", 1001.055, 174.420], ["M9", 1001.055, 184.420], ["M9", 1011.055, 174.420], ["M9", 1011.055, 184.420],
  ["M9", 1051.055, 24.420], ["M9", 1051.055, 34.420], ["M9", 1061.055, 24.420], ["M9", 1061.055, 34.420],
  ["M9", 1051.055, 124.420], ["M9", 1051.055, 134.420], ["M9", 1061.055, 124.420], ["M9", 1061.055, 134.420],
  ["M9", 1101.055, 74.420], ["M9", 1101.055, 84.420], ["M9", 1111.055, 74.420], ["M9", 1111.055, 84.420],
  ["M9", 1101.055, 174.420], ["M9", 1101.055, 184.420], ["M9", 1111.055, 174.420], ["M9", 1111.055, 184.420],
  ["M9", 1151.055, 24.420], ["M9", 1151.055, 34.420], ["M9", 1161.055, 24.420], ["M9", 1161.055, 34.420],
  ["M9", 1151.055, 124.420], ["M9", 1151.055, 134.420], ["M9", 1161.055, 124.420], ["M9", 1161.055, 134.420],
  ["M9", 1201.055, 74.420], ["M9", 1201.055, 84.420], ["M9", 1211.055, 74.420], ["M9", 1211.055, 84.420],
  ["M9", 1201.055, 174.420], ["M9", 1201.055, 184.420], ["M9", 1211.055, 174.420], ["M9", 1211.055, 184.420],
  ["M9", 1251.055, 24.420], ["M9", 1251.055, 34.420], ["M9", 1261.055, 24.420], ["M9", 1261.055, 34.420],
  ["M9", 1251.055, 124.420], ["M9", 1251.055, 134.420], ["M9", 1261.055, 124.420], ["M9", 1261.055, 134.420],
]

# the directed bench of the cluster top
[[extra_bench]]
top = "demapper_cluster_directed_tb"
files = ["tb/release_1_2/demapper_cluster_directed_tb.sv"]
plusargs = ["+test=w_row_write", "+test=w_row_sweep", "+test=bist_fault", "+test=corner_rows", "+test=ring_reset_release",
  "+test=ring_reset_memory", "+test=mem_rdata_kept"]
