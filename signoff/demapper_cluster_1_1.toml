# release 1.1's own part of the cluster's configuration

# each bump pad feeds its rail where that rail's M8 and M9 straps cross under it; the specification, section
# Floorplan and budgets, gives the bump grid
# the lists are written by make cluster-power-sources from the points of the floorplan's grid script
[power]
sources.VDD = [
  ["M9", 21.555, 34.280], ["M9", 21.555, 44.280], ["M9", 31.555, 34.280], ["M9", 31.555, 44.280],
  ["M9", 21.555, 134.280], ["M9", 21.555, 144.280], ["M9", 31.555, 134.280], ["M9", 31.555, 144.280],
  ["M9", 71.555, 84.280], ["M9", 71.555, 94.280], ["M9", 81.555, 84.280], ["M9", 81.555, 94.280],
  ["M9", 71.555, 184.280], ["M9", 71.555, 194.280], ["M9", 81.555, 184.280], ["M9", 81.555, 194.280],
  ["M9", 121.555, 34.280], ["M9", 121.555, 44.280], ["M9", 131.555, 34.280], ["M9", 131.555, 44.280],
  ["M9", 121.555, 134.280], ["M9", 121.555, 144.280], ["M9", 131.555, 134.280], ["M9", 131.555, 144.280],
  ["M9", 171.555, 84.280], ["M9", 171.555, 94.280], ["M9", 181.555, 84.280], ["M9", 181.555, 94.280],
  ["M9", 171.555, 184.280], ["M9", 171.555, 194.280], ["M9", 181.555, 184.280], ["M9", 181.555, 194.280],
  ["M9", 221.555, 34.280], ["M9", 221.555, 44.280], ["M9", 231.555, 34.280], ["M9", 231.555, 44.280],
  ["M9", 221.555, 134.280], ["M9", 221.555, 144.280], ["M9", 231.555, 134.280], ["M9", 231.555, 144.280],
  ["M9", 271.555, 84.280], ["M9", 271.555, 94.280], ["M9", 281.555, 84.280], ["M9", 281.555, 94.280],
  ["M9", 271.555, 184.280], ["M9", 271.555, 194.280], ["M9", 281.555, 184.280], ["M9", 281.555, 194.280],
  ["M9", 321.555, 34.280], ["M9", 321.555, 44.280], ["M9", 331.555, 34.280], ["M9", 331.555, 44.280],
  ["M9", 321.555, 134.280], ["M9", 321.555, 144.280], ["M9", 331.555, 134.280], ["M9", 331.555, 144.280],
  ["M9", 371.555, 84.280], ["M9", 371.555, 94.280], ["M9", 381.555, 84.280], ["M9", 381.555, 94.280],
  ["M9", 371.555, 184.280], ["M9", 371.555, 194.280], ["M9", 381.555, 184.280], ["M9", 381.555, 194.280],
  ["M9", 421.555, 34.280], ["M9", 421.555, 44.280], ["M9", 431.555, 34.280], ["M9", 431.555, 44.280],
  ["M9", 421.555, 134.280], ["M9", 421.555, 144.280], ["M9", 431.555, 134.280], ["M9", 431.555, 144.280],
  ["M9", 471.555, 84.280], ["M9", 471.555, 94.280], ["M9", 481.555, 84.280], ["M9", 481.555, 94.280],
  ["M9", 471.555, 184.280], ["M9", 471.555, 194.280], ["M9", 481.555, 184.280], ["M9", 481.555, 194.280],
  ["M9", 521.555, 34.280], ["M9", 521.555, 44.280], ["M9", 531.555, 34.280], ["M9", 531.555, 44.280],
  ["M9", 521.555, 134.280], ["M9", 521.555, 144.280], ["M9", 531.555, 134.280], ["M9", 531.555, 144.280],
  ["M9", 571.555, 84.280], ["M9", 571.555, 94.280], ["M9", 581.555, 84.280], ["M9", 581.555, 94.280],
  ["M9", 571.555, 184.280], ["M9", 571.555, 194.280], ["M9", 581.555, 184.280], ["M9", 581.555, 194.280],
  ["M9", 621.555, 34.280], ["M9", 621.555, 44.280], ["M9", 631.555, 34.280], ["M9", 631.555, 44.280],
  ["M9", 621.555, 134.280], ["M9", 621.555, 144.280], ["M9", 631.555, 134.280], ["M9", 631.555, 144.280],
  ["M9", 671.555, 84.280], ["M9", 671.555, 94.280], ["M9", 681.555, 84.280], ["M9", 681.555, 94.280],
  ["M9", 671.555, 184.280], ["M9", 671.555, 194.280], ["M9", 681.555, 184.280], ["M9", 681.555, 194.280],
  ["M9", 721.555, 34.280], ["M9", 721.555, 44.280], ["M9", 731.555, 34.280], ["M9", 731.555, 44.280],
  ["M9", 721.555, 134.280], ["M9", 721.555, 144.280], ["M9", 731.555, 134.280], ["M9", 731.555, 144.280],
  ["M9", 771.555, 84.280], ["M9", 771.555, 94.280], ["M9", 781.555, 84.280], ["M9", 781.555, 94.280],
  ["M9", 771.555, 184.280], ["M9", 771.555, 194.280], ["M9", 781.555, 184.280], ["M9", 781.555, 194.280],
  ["M9", 821.555, 34.280], ["M9", 821.555, 44.280], ["M9", 831.555, 34.280], ["M9", 831.555, 44.280],
  ["M9", 821.555, 134.280], ["M9", 821.555, 144.280], ["M9", 831.555, 134.280], ["M9", 831.555, 144.280],
  ["M9", 871.555, 84.280], ["M9", 871.555, 94.280], ["M9", 881.555, 84.280], ["M9", 881.555, 94.280],
  ["M9", 871.555, 184.280], ["M9", 871.555, 194.280], ["M9", 881.555, 184.280], ["M9", 881.555, 194.280],
  ["M9", 921.555, 34.280], ["M9", 921.555, 44.280], ["M9", 931.555, 34.280], ["M9", 931.555, 44.280],
  ["M9", 921.555, 134.280], ["M9", 921.555, 144.280], ["M9", 931.555, 134.280], ["M9", 931.555, 144.280],
  ["M9", 971.555, 84.280], ["M9", 971.555, 94.280], ["M9", 981.555, 84.280], ["M9", 981.555, 94.280],
  ["M9", 971.555, 184.280], ["M9", 971.555, 194.280], ["M9", 981.555, 184.280], ["M9", 981.555, 194.280],
  ["M9", 1021.555, 34.280], ["M9", 1021.555, 44.280], ["M9", 1031.555, 34.280], ["M9", 1031.555, 44.280],
  ["M9", 1021.555, 134.280], ["M9", 1021.555, 144.280], ["M9", 1031.555, 134.280], ["M9", 1031.555, 144.280],
  ["M9", 1071.555, 84.280], ["M9", 1071.555, 94.280], ["M9", 1081.555, 84.280], ["M9", 1081.555, 94.280],
  ["M9", 1071.555, 184.280], ["M9", 1071.555, 194.280], ["M9", 1081.555, 184.280], ["M9", 1081.555, 194.280],
  ["M9", 1121.555, 34.280], ["M9", 1121.555, 44.280], ["M9", 1131.555, 34.280], ["M9", 1131.555, 44.280],
  ["M9", 1121.555, 134.280], ["M9", 1121.555, 144.280], ["M9", 1131.555, 134.280], ["M9", 1131.555, 144.280],
  ["M9", 1171.555, 84.280], ["M9", 1171.555, 94.280], ["M9", 1181.555, 84.280], ["M9", 1181.555, 94.280],
  ["M9", 1171.555, 184.280], ["M9", 1171.555, 194.280], ["M9", 1181.555, 184.280], ["M9", 1181.555, 194.280],
  ["M9", 1221.555, 34.280], ["M9", 1221.555, 44.280], ["M9", 1231.555, 34.280], ["M9", 1231.555, 44.280],
  ["M9", 1221.555, 134.280], ["M9", 1221.555, 144.280], ["M9", 1231.555, 134.280], ["M9", 1231.555, 144.280],
  ["M9", 1271.555, 84.280], ["M9", 1271.555, 94.280], ["M9", 1281.555, 84.280], ["M9", 1281.555, 94.280],
  ["M9", 1271.555, 184.280], ["M9", 1271.555, 194.280], ["M9", 1281.555, 184.280], ["M9", 1281.555, 194.280],
  ["M9", 1321.555, 34.280], ["M9", 1321.555, 44.280], ["M9", 1331.555, 34.280], ["M9", 1331.555, 44.280],
  ["M9", 1321.555, 134.280], ["M9", 1321.555, 144.280], ["M9", 1331.555, 134.280], ["M9", 1331.555, 144.280],
]
sources.VSS = [
  ["M9", 16.555, 79.280], ["M9", 16.555, 89.280], ["M9", 26.555, 79.280], ["M9", 26.555, 89.280],
  ["M9", 16.555, 179.280], ["M9", 16.555, 189.280], ["M9", 26.555, 179.280], ["M9", 26.555, 189.280],
  ["M9", 66.555, 29.280], ["M9", 66.555, 39.280], ["M9", 76.555, 29.280], ["M9", 76.555, 39.280],
  ["M9", 66.555, 129.280], ["M9", 66.555, 139.280], ["M9", 76.555, 129.280], ["M9", 76.555, 139.280],
  ["M9", 116.555, 79.280], ["M9", 116.555, 89.280], ["M9", 126.555, 79.280], ["M9", 126.555, 89.280],
  ["M9", 116.555, 179.280], ["M9", 116.555, 189.280], ["M9", 126.555, 179.280], ["M9", 126.555, 189.280],
  ["M9", 166.555, 29.280], ["M9", 166.555, 39.280], ["M9", 176.555, 29.280], ["M9", 176.555, 39.280],
  ["M9", 166.555, 129.280], ["M9", 166.555, 139.280], ["M9", 176.555, 129.280], ["M9", 176.555, 139.280],
  ["M9", 216.555, 79.280], ["M9", 216.555, 89.280], ["M9", 226.555, 79.280], ["M9", 226.555, 89.280],
  ["M9", 216.555, 179.280], ["M9", 216.555, 189.280], ["M9", 226.555, 179.280], ["M9", 226.555, 189.280],
  ["M9", 266.555, 29.280], ["M9", 266.555, 39.280], ["M9", 276.555, 29.280], ["M9", 276.555, 39.280],
  ["M9", 266.555, 129.280], ["M9", 266.555, 139.280], ["M9", 276.555, 129.280], ["M9", 276.555, 139.280],
  ["M9", 316.555, 79.280], ["M9", 316.555, 89.280], ["M9", 326.555, 79.280], ["M9", 326.555, 89.280],
  ["M9", 316.555, 179.280], ["M9", 316.555, 189.280], ["M9", 326.555, 179.280], ["M9", 326.555, 189.280],
  ["M9", 366.555, 29.280], ["M9", 366.555, 39.280], ["M9", 376.555, 29.280], ["M9", 376.555, 39.280],
  ["M9", 366.555, 129.280], ["M9", 366.555, 139.280], ["M9", 376.555, 129.280], ["M9", 376.555, 139.280],
  ["M9", 416.555, 79.280], ["M9", 416.555, 89.280], ["M9", 426.555, 79.280], ["M9", 426.555, 89.280],
  ["M9", 416.555, 179.280], ["M9", 416.555, 189.280], ["M9", 426.555, 179.280], ["M9", 426.555, 189.280],
  ["M9", 466.555, 29.280], ["M9", 466.555, 39.280], ["M9", 476.555, 29.280], ["M9", 476.555, 39.280],
  ["M9", 466.555, 129.280], ["M9", 466.555, 139.280], ["M9", 476.555, 129.280], ["M9", 476.555, 139.280],
  ["M9", 516.555, 79.280], ["M9", 516.555, 89.280], ["M9", 526.555, 79.280], ["M9", 526.555, 89.280],
  ["M9", 516.555, 179.280], ["M9", 516.555, 189.280], ["M9", 526.555, 179.280], ["M9", 526.555, 189.280],
  ["M9", 566.555, 29.280], ["M9", 566.555, 39.280], ["M9", 576.555, 29.280], ["M9", 576.555, 39.280],
  ["M9", 566.555, 129.280], ["M9", 566.555, 139.280], ["M9", 576.555, 129.280], ["M9", 576.555, 139.280],
  ["M9", 616.555, 79.280], ["M9", 616.555, 89.280], ["M9", 626.555, 79.280], ["M9", 626.555, 89.280],
  ["M9", 616.555, 179.280], ["M9", 616.555, 189.280], ["M9", 626.555, 179.280], ["M9", 626.555, 189.280],
  ["M9", 666.555, 29.280], ["M9", 666.555, 39.280], ["M9", 676.555, 29.280], ["M9", 676.555, 39.280],
  ["M9", 666.555, 129.280], ["M9", 666.555, 139.280], ["M9", 676.555, 129.280], ["M9", 676.555, 139.280],
  ["M9", 716.555, 79.280], ["M9", 716.555, 89.280], ["M9", 726.555, 79.280], ["M9", 726.555, 89.280],
  ["M9", 716.555, 179.280], ["M9", 716.555, 189.280], ["M9", 726.555, 179.280], ["M9", 726.555, 189.280],
  ["M9", 766.555, 29.280], ["M9", 766.555, 39.280], ["M9", 776.555, 29.280], ["M9", 776.555, 39.280],
  ["M9", 766.555, 129.280], ["M9", 766.555, 139.280], ["M9", 776.555, 129.280], ["M9", 776.555, 139.280],
  ["M9", 816.555, 79.280], ["M9", 816.555, 89.280], ["M9", 826.555, 79.280], ["M9", 826.555, 89.280],
  ["M9", 816.555, 179.280], ["M9", 816.555, 189.280], ["M9", 826.555, 179.280], ["M9", 826.555, 189.280],
  ["M9", 866.555, 29.280], ["M9", 866.555, 39.280], ["M9", 876.555, 29.280], ["M9", 876.555, 39.280],
  ["M9", 866.555, 129.280], ["M9", 866.555, 139.280], ["M9", 876.555, 129.280], ["M9", 876.555, 139.280],
  ["M9", 916.555, 79.280], ["M9", 916.555, 89.280], ["M9", 926.555, 79.280], ["M9", 926.555, 89.280],
  ["M9", 916.555, 179.280], ["M9", 916.555, 189.280], ["M9", 926.555, 179.280], ["M9", 926.555, 189.280],
  ["M9", 966.555, 29.280], ["M9", 966.555, 39.280], ["M9", 976.555, 29.280], ["M9", 976.555, 39.280],
  ["M9", 966.555, 129.280], ["M9", 966.555, 139.280], ["M9", 976.555, 129.280], ["M9", 976.555, 139.280],
  ["M9", 1016.555, 79.280], ["M9", 1016.555, 89.280], ["M9", 1026.555, 79.280], ["M9", 1026.555, 89.280],
  ["M9", 1016.555, 179.280], ["M9", 1016.555, 189.280], ["M9", 1026.555, 179.280], ["M9", 1026.555, 189.280],
  ["M9", 1066.555, 29.280], ["M9", 1066.555, 39.280], ["M9", 1076.555, 29.280], ["M9", 1076.555, 39.280],
  ["M9", 1066.555, 129.280], ["M9", 1066.555, 139.280], ["M9", 1076.555, 129.280], ["M9", 1076.555, 139.280],
  ["M9", 1116.555, 79.280], ["M9", 1116.555, 89.280], ["M9", 1126.555, 79.280], ["M9", 1126.555, 89.280],
  ["M9", 1116.555, 179.280], ["M9", 1116.555, 189.280], ["M9", 1126.555, 179.280], ["M9", 1126.555, 189.280],
  ["M9", 1166.555, 29.280], ["M9", 1166.555, 39.280], ["M9", 1176.555, 29.280], ["M9", 1176.555, 39.280],
  ["M9", 1166.555, 129.280], ["M9", 1166.555, 139.280], ["M9", 1176.555, 129.280], ["M9", 1176.555, 139.280],
  ["M9", 1216.555, 79.280], ["M9", 1216.555, 89.280], ["M9", 1226.555, 79.280], ["M9", 1226.555, 89.280],
  ["M9", 1216.555, 179.280], ["M9", 1216.555, 189.280], ["M9", 1226.555, 179.280], ["M9", 1226.555, 189.280],
  ["M9", 1266.555, 29.280], ["M9", 1266.555, 39.280], ["M9", 1276.555, 29.280], ["M9", 1276.555, 39.280],
  ["M9", 1266.555, 129.280], ["M9", 1266.555, 139.280], ["M9", 1276.555, 129.280], ["M9", 1276.555, 139.280],
  ["M9", 1316.555, 79.280], ["M9", 1316.555, 89.280], ["M9", 1326.555, 79.280], ["M9", 1326.555, 89.280],
  ["M9", 1316.555, 179.280], ["M9", 1316.555, 189.280], ["M9", 1326.555, 179.280], ["M9", 1326.555, 189.280],
]
