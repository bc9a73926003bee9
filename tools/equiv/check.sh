#!/usr/bin/env bash
# Equivalence of a netlist against its RTL

set -euo pipefail
design=$1
netlist=$2
stages=$3
file_list=$5
root=$(pwd)

# Work in the real folder, since the checker refuses paths through links and inputs beside its job
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $netlist against the RTL of $design in $work"

# Write the reference without the scan outputs
lib_args=()
for lib in $EQUIV_LIBS; do
    lib_args+=(--lib "$lib")
done
box_args=()
for box in $EQUIV_BLACKBOXES; do
    box_args+=(--blackbox "$box")
done
mapfile -t files < "$file_list"
$SYNTH ref --top "$design" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1
echo "equiv: reference written, $(wc -l < "$work/in/ref.findings") findings"

# Take the scan outputs off a copy of the netlist
python3 "$root/tools/equiv/remove_ports.py" "$netlist" "$work/in/net.v" scan_out

# Drive each clock gate that the clock tree cloned from its original
# The checker finds no partner for registers behind a clone, whose latch may power up unlike the original's. The
# merge stops unless the clone's clock, enable and scan enable come from the original's nets through buffers or
# inverter pairs.
python3 "$root/tools/equiv/merge_clock_gates.py" "$work/in/net.v" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Fill in the job
liberty=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@LIBERTY@|[${liberty%, }]|" -e "s|@THREADS@|$THREADS|" "$root/$EQUIV_JOB" > "$work/job.yaml"

# Prove
cd "$work"
start=$(date +%s)
set +e
$EQUIV --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict" run.log || tail -5 run.log
echo "equiv: $design exit $status after $(( $(date +%s) - start )) s"
exit $status
