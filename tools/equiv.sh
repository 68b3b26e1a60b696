#!/usr/bin/env bash
# usage: tools/equiv.sh TOP FLOW_DIR NETLIST SDC RTL_FILES...
set -euo pipefail

top=$1
flow_dir=$2
netlist=$3
sdc=$4
shift 4
rtl=("$@")
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET:-600}

# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$flow_dir/equiv")
rm -rf -- "$work"
mkdir -p "$work/synth" "$work/run"

libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(realpath "$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | tail -1)")")
    done
done
libs+=("$(realpath "$platform/lib/NLDM/fakeram7_256x32.lib")")

# HINTS
# The synthesis again, with its stages; it must give the netlist that was placed
env PLATFORM_DIR="$platform" SYNTH_TOP="$top" SYNTH_FILES="${rtl[*]}" SYNTH_SDC="$sdc" SYNTH_OUT="$work/synth" \
    SYNTH_BLACKBOX= SYNTH_MACRO_LIBS= SYNTH_THREADS="$threads" SYNTH_KEEP_MIN="${SYNTH_KEEP_MIN:-0}" \
    SYNTH_STAGES="$work/stages" ${GATESYN:-gatesyn} tools/equiv_stages.tcl > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }
if ! cmp -s "$work/synth/synth.v" "$flow_dir/1_synth.v"; then
    echo "equiv: synthesis with stages gave another netlist than $flow_dir/1_synth.v" >&2
    exit 1
fi

# REFERENCE
${GATESYN:-gatesyn} ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    -o "$work/ref.v" --findings "$work/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# JOB
# Functional mode only: the scan enable is held low and the scan outputs, unstitched until after
# placement, are taken off both sides. The RTL reads past the end of its queue arrays, so an x of the
# reference may take any value.
python3 tools/equiv.py --netlist "$netlist" --reference "$work/ref.v" --top "$top" --folder "$work/run" \
    --remove-port scan_out --clock clk --hold scan_en=0 $(printf -- '--lib %s ' "${libs[@]}") \
    --ignore-cell TAPCELL_ASAP7_75t_R --golden-x dont_care --hints "$work/stages" \
    --threads "$threads" --budget "$budget"

# CHECK
# Only exit 0 is a proof; 2 is no answer, which can hide a real difference
cd "$work/run"
status=0
${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' | cut -c1-300
if [[ $status -eq 1 ]]; then
    echo "equiv: $top differs from its RTL; see $work/run/eqcheck.out" >&2
    exit 1
elif [[ $status -ne 0 ]]; then
    echo "equiv: no proof for $top (exit $status); see $work/run/eqcheck.out" >&2
    exit 1
fi
