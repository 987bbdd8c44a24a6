# release 1.2's own part of the cluster's configuration

# each bump pad feeds its rail where that rail's M8 and M9 straps cross under it; the specification, section
# Floorplan and budgets, gives the bump grid
# the lists are written by make cluster-power-sources from the points of the floorplan's grid script
[power]
sources.VDD = [
  ["M9", 8.755, 29.420], ["M9", 8.755, 39.420], ["M9", 18.755, 29.420], ["M9", 18.755, 39.420],
  ["M9", 8.755, 129.420], ["M9", 8.755, 139.420], ["M9", 18.755, 129.420], ["M9", 18.755, 139.420],
  ["M9", 58.755, 79.420], ["M9", 58.755, 89.420], ["M9", 68.755, 79.420], ["M9", 68.755, 89.420],
  ["M9", 58.755, 179.420], ["M9", 58.755, 189.420], ["M9", 68.755, 179.420], ["M9", 68.755, 189.420],
  ["M9", 108.755, 29.420], ["M9", 108.755, 39.420], ["M9", 118.755, 29.420], ["M9", 118.755, 39.420],
  ["M9", 108.755, 129.420], ["M9", 108.755, 139.420], ["M9", 118.755, 129.420], ["M9", 118.755, 139.420],
  ["M9", 158.755, 79.420], ["M9", 158.755, 89.420], ["M9", 168.755, 79.420], ["M9", 168.755, 89.420],
  ["M9", 158.755, 179.420], ["M9", 158.755, 189.420], ["M9", 168.755, 179.420], ["M9", 168.755, 189.420],
  ["M9", 208.755, 29.420], ["M9", 208.755, 39.420], ["M9", 218.755, 29.420], ["M9", 218.755, 39.420],
  ["M9", 208.755, 129.420], ["M9", 208.755, 139.420], ["M9", 218.755, 129.420], ["M9", 218.755, 139.420],
  ["M9", 258.755, 79.420], ["M9", 258.755, 89.420], ["M9", 268.755, 79.420], ["M9", 268.755, 89.420],
  ["M9", 258.755, 179.420], ["M9", 258.755, 189.420], ["M9", 268.755, 179.420], ["M9", 268.755, 189.420],
  ["M9", 308.755, 29.420], ["M9", 308.755, 39.420], ["M9", 318.755, 29.420], ["M9", 318.755, 39.420],
  ["M9", 308.755, 129.420], ["M9", 308.755, 139.420], ["M9", 318.755, 129.420], ["M9", 318.755, 139.420],
  ["M9", 358.755, 79.420], ["M9", 358.755, 89.420], ["M9", 368.755, 79.420], ["M9", 368.755, 89.420],
  ["M9", 358.755, 179.420], ["M9", 358.755, 189.420], ["M9", 368.755, 179.420], ["M9", 368.755, 189.420],
  ["M9", 408.755, 29.420], ["M9", 408.755, 39.420], ["M9", 418.755, 29.420], ["M9", 418.755, 39.420],
  ["M9", 408.755, 129.420], ["M9", 408.755, 139.420], ["M9", 418.755, 129.420], ["M9", 418.755, 139.420],
  ["M9", 458.755, 79.420], ["M9", 458.755, 89.420], ["M9", 468.755, 79.420], ["M9", 468.755, 89.420],
  ["M9", 458.755, 179.420], ["M9", 458.755, 189.420], ["M9", 468.755, 179.420], ["M9", 468.755, 189.420],
  ["M9", 508.755, 29.420], ["M9", 508.755, 39.420], ["M9", 518.755, 29.420], ["M9", 518.755, 39.420],
  ["M9", 508.755, 129.420], ["M9", 508.755, 139.420], ["M9", 518.755, 129.420], ["M9", 518.755, 139.420],
  ["M9", 558.755, 79.420], ["M9", 558.755, 89.420], ["M9", 568.755, 79.420], ["M9", 568.755, 89.420],
  ["M9", 558.755, 179.420], ["M9", 558.755, 189.420], ["M9", 568.755, 179.420], ["M9", 568.755, 189.420],
  ["M9", 608.755, 29.420], ["M9", 608.755, 39.420], ["M9", 618.755, 29.420], ["M9", 618.755, 39.420],
  ["M9", 608.755, 129.420], ["M9", 608.755, 139.420], ["M9", 618.755, 129.420], ["M9", 618.755, 139.420],
  ["M9", 658.755, 79.420], ["M9", 658.755, 89.420], ["M9", 668.755, 79.420], ["M9", 668.755, 89.420],
  ["M9", 658.755, 179.420], ["M9", 658.755, 189.420], ["M9", 668.755, 179.420], ["M9", 668.755, 189.420],
  ["M9", 708.755, 29.420], ["M9", 708.755, 39.420], ["M9", 718.755, 29.420], ["M9", 718.755, 39.420],
  ["M9", 708.755, 129.420], ["M9", 708.755, 139.420], ["M9", 718.755, 129.420], ["M9", 718.755, 139.420],
  ["M9", 758.755, 79.420], ["M9", 758.755, 89.420], ["M9", 768.755, 79.420], ["M9", 768.755, 89.420],
  ["M9", 758.755, 179.420], ["M9", 758.755, 189.420], ["M9", 768.755, 179.420], ["M9", 768.755, 189.420],
  ["M9", 808.755, 29.420], ["M9", 808.755, 39.420], ["M9", 818.755, 29.420], ["M9", 818.755, 39.420],
  ["M9", 808.755, 129.420], ["M9", 808.755, 139.420], ["M9", 818.755, 129.420], ["M9", 818.755, 139.420],
  ["M9", 858.755, 79.420], ["M9", 858.755, 89.420], ["M9", 868.755, 79.420], ["M9", 868.755, 89.420],
  ["M9", 858.755, 179.420], ["M9", 858.755, 189.420], ["M9", 868.755, 179.420], ["M9", 868.755, 189.420],
  ["M9", 908.755, 29.420], ["M9", 908.755, 39.420], ["M9", 918.755, 29.420], ["M9", 918.755, 39.420],
  ["M9", 908.755, 129.420], ["M9", 908.755, 139.420], ["M9", 918.755, 129.420], ["M9", 918.755, 139.420],
  ["M9", 958.755, 79.420], ["M9", 958.755, 89.420], ["M9", 968.755, 79.420], ["M9", 968.755, 89.420],
  ["M9", 958.755, 179.420], ["M9", 958.755, 189.420], ["M9", 968.755, 179.420], ["M9", 968.755, 189.420],
  ["M9", 1008.755, 29.420], ["M9", 1008.755, 39.420], ["M9", 1018.755, 29.420], ["M9", 1018.755, 39.420],
  ["M9", 1008.755, 129.420], ["M9", 1008.755, 139.420], ["M9", 1018.755, 129.420], ["M9", 1018.755, 139.420],
  ["M9", 1058.755, 79.420], ["M9", 1058.755, 89.420], ["M9", 1068.755, 79.420], ["M9", 1068.755, 89.420],
  ["M9", 1058.755, 179.420], ["M9", 1058.755, 189.420], ["M9", 1068.755, 179.420], ["M9", 1068.755, 189.420],
  ["M9", 1108.755, 29.420], ["M9", 1108.755, 39.420], ["M9", 1118.755, 29.420], ["M9", 1118.755, 39.420],
  ["M9", 1108.755, 129.420], ["M9", 1108.755, 139.420], ["M9", 1118.755, 129.420], ["M9", 1118.755, 139.420],
  ["M9", 1158.755, 79.420], ["M9", 1158.755, 89.420], ["M9", 1168.755, 79.420], ["M9", 1168.755, 89.420],
  ["M9", 1158.755, 179.420], ["M9", 1158.755, 189.420], ["M9", 1168.755, 179.420], ["M9", 1168.755, 189.420],
  ["M9", 1208.755, 29.420], ["M9", 1208.755, 39.420], ["M9", 1218.755, 29.420], ["M9", 1218.755, 39.420],
  ["M9", 1208.755, 129.420], ["M9", 1208.755, 139.420], ["M9", 1218.755, 129.420], ["M9", 1218.755, 139.420],
  ["M9", 1258.755, 79.420], ["M9", 1258.755, 89.420], ["M9", 1268.755, 79.420], ["M9", 1268.755, 89.420],
  ["M9", 1258.755, 179.420], ["M9", 1258.755, 189.420], ["M9", 1268.755, 179.420], ["M9", 1268.755, 189.420],
]
sources.VSS = [
  ["M9", 3.755, 74.420], ["M9", 3.755, 84.420], ["M9", 13.755, 74.420], ["M9", 13.755, 84.420],
  ["M9", 3.755, 174.420], ["M9", 3.755, 184.420], ["M9", 13.755, 174.420], ["M9", 13.755, 184.420],
  ["M9", 53.755, 24.420], ["M9", 53.755, 34.420], ["M9", 63.755, 24.420], ["M9", 63.755, 34.420],
  ["M9", 53.755, 124.420], ["M9", 53.755, 134.420], ["M9", 63.755, 124.420], ["M9", 63.755, 134.420],
  ["M9", 103.755, 74.420], ["M9", 103.755, 84.420], ["M9", 113.755, 74.420], ["M9", 113.755, 84.420],
  ["M9", 103.755, 174.420], ["M9", 103.755, 184.420], ["M9", 113.755, 174.420], ["M9", 113.755, 184.420],
  ["M9", 153.755, 24.420], ["M9", 153.755, 34.420], ["M9", 163.755, 24.420], ["M9", 163.755, 34.420],
  ["M9", 153.755, 124.420], ["M9", 153.755, 134.420], ["M9", 163.755, 124.420], ["M9", 163.755, 134.420],
  ["M9", 203.755, 74.420], ["M9", 203.755, 84.420], ["M9", 213.755, 74.420], ["M9", 213.755, 84.420],
  ["M9", 203.755, 174.420], ["M9", 203.755, 184.420], ["M9", 213.755, 174.420], ["M9", 213.755, 184.420],
  ["M9", 253.755, 24.420], ["M9", 253.755, 34.420], ["M9", 263.755, 24.420], ["M9", 263.755, 34.420],
  ["M9", 253.755, 124.420], ["M9", 253.755, 134.420], ["M9", 263.755, 124.420], ["M9", 263.755, 134.420],
  ["M9", 303.755, 74.420], ["M9", 303.755, 84.420], ["M9", 313.755, 74.420], ["M9", 313.755, 84.420],
  ["M9", 303.755, 174.420], ["M9", 303.755, 184.420], ["M9", 313.755, 174.420], ["M9", 313.755, 184.420],
  ["M9", 353.755, 24.420], ["M9", 353.755, 34.420], ["M9", 363.755, 24.420], ["M9", 363.755, 34.420],
  ["M9", 353.755, 124.420], ["M9", 353.755, 134.420], ["M9", 363.755, 124.420], ["M9", 363.755, 134.420],
  ["M9", 403.755, 74.420], ["M9", 403.755, 84.420], ["M9", 413.755, 74.420], ["M9", 413.755, 84.420],
  ["M9", 403.755, 174.420], ["M9", 403.755, 184.420], ["M9", 413.755, 174.420], ["M9", 413.755, 184.420],
  ["M9", 453.755, 24.420], ["M9", 453.755, 34.420], ["M9", 463.755, 24.420], ["M9", 463.755, 34.420],
  ["M9", 453.755, 124.420], ["M9", 453.755, 134.420], ["M9", 463.755, 124.420], ["M9", 463.755, 134.420],
  ["M9", 503.755, 74.420], ["M9", 503.755, 84.420], ["M9", 513.755, 74.420], ["M9", 513.755, 84.420],
  ["M9", 503.755, 174.420], ["M9", 503.755, 184.420], ["M9", 513.755, 174.420], ["M9", 513.755, 184.420],
  ["M9", 553.755, 24.420], ["M9", 553.755, 34.420], ["M9", 563.755, 24.420], ["M9", 563.755, 34.420],
  ["M9", 553.755, 124.420], ["M9", 553.755, 134.420], ["M9", 563.755, 124.420], ["M9", 563.755, 134.420],
  ["M9", 603.755, 74.420], ["M9", 603.755, 84.420], ["M9", 613.755, 74.420], ["M9", 613.755, 84.420],
  ["M9", 603.755, 174.420], ["M9", 603.755, 184.420], ["M9", 613.755, 174.420], ["M9", 613.755, 184.420],
  ["M9", 653.755, 24.420], ["M9", 653.755, 34.420], ["M9", 663.755, 24.420], ["M9", 663.755, 34.420],
  ["M9", 653.755, 124.420], ["M9", 653.755, 134.420], ["M9", 663.755, 124.420], ["M9", 663.755, 134.420],
  ["M9", 703.755, 74.420], ["M9", 703.755, 84.420], ["M9", 713.755, 74.420], ["M9", 713.755, 84.420],
  ["M9", 703.755, 174.420], ["M9", 703.755, 184.420], ["M9", 713.755, 174.420], ["M9", 713.755, 184.420],
  ["M9", 753.755, 24.420], ["M9", 753.755, 34.420], ["M9", 763.755, 24.420], ["M9", 763.755, 34.420],
  ["M9", 753.755, 124.420], ["M9", 753.755, 134.420], ["M9", 763.755, 124.420], ["M9", 763.755, 134.420],
  ["M9", 803.755, 74.420], ["M9", 803.755, 84.420], ["M9", 813.755, 74.420], ["M9", 813.755, 84.420],
  ["M9", 803.755, 174.420], ["M9", 803.755, 184.420], ["M9", 813.755, 174.420], ["M9", 813.755, 184.420],
  ["M9", 853.755, 24.420], ["M9", 853.755, 34.420], ["M9", 863.755, 24.420], ["M9", 863.755, 34.420],
  ["M9", 853.755, 124.420], ["M9", 853.755, 134.420], ["M9", 863.755, 124.420], ["M9", 863.755, 134.420],
  ["M9", 903.755, 74.420], ["M9", 903.755, 84.420], ["M9", 913.755, 74.420], ["M9", 913.755, 84.420],
  ["M9", 903.755, 174.420], ["M9", 903.755, 184.420], ["M9", 913.755, 174.420], ["M9", 913.755, 184.420],
  ["M9", 953.755, 24.420], ["M9", 953.755, 34.420], ["M9", 963.755, 24.420], ["M9", 963.755, 34.420],
  ["M9", 953.755, 124.420], ["M9", 953.755, 134.420], ["M9", 963.755, 124.420], ["M9", 963.755, 134.420],
  ["M9", 1003.755, 74.420], ["M9", 1003.755, 84.420], ["M9", 1013.755, 74.420], ["M9", 1013.755, 84.420],
  ["M9", 1003.755, 174.420], ["M9", 1003.755, 184.420], ["M9", 1013.755, 174.420], ["M9", 1013.755, 184.420],
  ["M9", 1053.755, 24.420], ["M9", 1053.755, 34.420], ["M9", 1063.755, 24.420], ["M9", 1063.755, 34.420],
  ["M9", 1053.755, 124.420], ["M9", 1053.755, 134.420], ["M9", 1063.755, 124.420], ["M9", 1063.755, 134.420],
  ["M9", 1103.755, 74.420], ["M9", 1103.755, 84.420], ["M9", 1113.755, 74.420], ["M9", 1113.755, 84.420],
  ["M9", 1103.755, 174.420], ["M9", 1103.755, 184.420], ["M9", 1113.755, 174.420], ["M9", 1113.755, 184.420],
  ["M9", 1153.755, 24.420], ["M9", 1153.755, 34.420], ["M9", 1163.755, 24.420], ["M9", 1163.755, 34.420],
  ["M9", 1153.755, 124.420], ["M9", 1153.755, 134.420], ["M9", 1163.755, 124.420], ["M9", 1163.755, 134.420],
  ["M9", 1203.755, 74.420], ["M9", 1203.755, 84.420], ["M9", 1213.755, 74.420], ["M9", 1213.755, 84.420],
  ["M9", 1203.755, 174.420], ["M9", 1203.755, 184.420], ["M9", 1213.755, 174.420], ["M9", 1213.755, 184.420],
  ["M9", 1253.755, 24.420], ["M9", 1253.755, 34.420], ["M9", 1263.755, 24.420], ["M9", 1263.755, 34.420],
  ["M9", 1253.755, 124.420], ["M9", 1253.755, 134.420], ["M9", 1263.755, 124.420], ["M9", 1263.755, 134.420],
]

# the directed bench of the cluster top
[[extra_bench]]
top = "demapper_cluster_directed_tb"
files = ["tb/release_1_2/demapper_cluster_directed_tb.sv"]
plusargs = ["+test=w_row_write", "+test=w_row_sweep", "+test=bist_fault", "+test=corner_rows"]
