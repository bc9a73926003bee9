#!/usr/bin/env bash
# Equivalence of a synthesized level against its RTL

set -euo pipefail
design=$1
synth_dir=$2
file_list=$4
root=$(pwd)

# Work in the real folder, since the checker refuses paths through links and inputs beside its job
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $design in $work"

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
python3 "$root/tools/equiv/remove_ports.py" "$synth_dir/$design.v" "$work/in/net.v" scan_out
cp -r "$synth_dir/stages" "$work/in/stages"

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
