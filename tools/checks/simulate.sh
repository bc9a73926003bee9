#!/usr/bin/env bash
# Simulation for the checks
set -u

if [ $# -lt 3 ]; then
  echo "simulate: usage: simulate.sh FILE_LIST TOP LOG [SEED]" >&2
  exit 2
fi
file_list=$1
top=$2
log=$3
seed=${4:-1}
simulator=${SIM:-poppy}
limit=${CHECK_SIM_TIMEOUT:-1800}

command -v "$simulator" > /dev/null || { echo "simulate: $simulator is not installed" >&2; exit 2; }

# Run in four states from X, with the cells' specify blocks off, because the checks use no delays
cache=$(dirname "$log")/cache
mkdir -p "$cache"
echo "simulate: $simulator sim -nospecify -f $file_list --top $top --seed $seed"
status=0
timeout "$limit" "$simulator" sim -nospecify --cache "$cache" --build-threads 3 --threads 3 \
  -f "$file_list" --top "$top" --seed "$seed" > "$log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "simulate: timed out after $limit s" | tee -a "$log"
fi
exit $status
