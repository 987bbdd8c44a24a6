#!/bin/sh
# Writes the excerpts in tools/logs from the logs of the latest layout runs of both levels.
set -e
partition=build/demapper_partition
cluster=build/demapper_cluster
version=$(laypnr -version 2>/dev/null | head -n 1 | cut -d' ' -f1)
summary='^(tns max|wns max|worst slack min)'

{
  echo "# placement of demapper_partition, laypnr $version"
  grep -E 'GPL-1002|GPL-1003|GPL-1014|DPL-0009|^scan:|^spares:' $partition/place.log
  grep -E "$summary" $partition/place.log
} > tools/logs/place.txt

{
  echo "# clock tree and hold repair of demapper_partition, laypnr $version"
  grep -E 'CTS-0010|CTS-0018|CTS-0901|^clock:' $partition/cts.log
  grep -E "$summary" $partition/cts.log
} > tools/logs/cts.txt

{
  echo "# routing of demapper_partition, laypnr $version"
  grep -E 'DRT-0199' $partition/route.log | tail -n 1
  grep -E '^Total wire length =|^Total number of vias' $partition/route.log
  grep -E "$summary" $partition/route.log
} > tools/logs/route.txt

{
  echo "# ECO stage of demapper_partition, laypnr $version"
  grep -E '^eco:|RSZ-0032|RSZ-0038|RSZ-0039|RSZ-0040|RSZ-0051|RSZ-0132|DRT-0199|^Design area' $partition/eco.log
} > tools/logs/eco.txt

if [ -f $partition/equiv.log ]; then
  {
    echo "# placed netlist of demapper_partition against its RTL, eqcheck $(eqcheck --version 2>/dev/null | head -n 1 | cut -d' ' -f2)"
    grep -E 'Verdict' $partition/equiv.log | sed 's/^\[[^]]*\] //'
  } > tools/logs/equivalence.txt
fi

{
  echo "# clock trees of demapper_cluster, laypnr $version"
  grep -E 'CTS-0010|CTS-0018|CTS-0901' $cluster/cts.log
  grep -E "$summary" $cluster/cts.log
} > tools/logs/top_cts.txt

{
  echo "# routing of demapper_cluster, laypnr $version"
  grep -E 'DRT-0199' $cluster/route.log | tail -n 1
  grep -E '^Total number of vias|ANT-0001|ANT-0002' $cluster/route.log
  grep -E "$summary" $cluster/route.log
} > tools/logs/top_route.txt

{
  echo "# ECO stage of demapper_cluster, laypnr $version"
  grep -E '^eco:|RSZ-0032|RSZ-0038|RSZ-0039|RSZ-0040|RSZ-0051|RSZ-0132|DRT-0199|^Design area' $cluster/eco.log
} > tools/logs/top_eco.txt
