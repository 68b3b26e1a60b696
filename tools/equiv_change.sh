#!/usr/bin/env bash
# usage: tools/equiv_change.sh TOP NETLIST FOLDER REFERENCE_RTL...
set -euo pipefail

top=$1
netlist=$2
folder=$3
shift 3
reference=("$@")
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET:-600}

# eqcheck refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$folder")
rm -rf -- "$work"
mkdir -p "$work/run"

# A block's timing view takes the place of its RTL in the reference, as in synthesis
libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(realpath "$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort | tail -1)")")
    done
done
libs+=("$(realpath "$platform/lib/NLDM/fakeram7_256x32.lib")")
for lib in ${EQUIV_BLOCK_LIBS:-}; do
    libs+=("$(realpath "$lib")")
done

# REFERENCE
# The RTL before the change, with the parameters that the netlist was built with, or with
# EQUIV_GOLDEN_NETLIST a netlist that stands for it, whose registers the checked netlist keeps
if [[ -n ${EQUIV_GOLDEN_NETLIST:-} ]]; then
    cp "$EQUIV_GOLDEN_NETLIST" "$work/ref.v"
    echo "/* no boxes beyond the libraries */" > "$work/ref.v.boxes"
else
    parameters=()
    for parameter in ${EQUIV_PARAMETERS:-}; do
        parameters+=(-G "$parameter")
    done
    ${GATESYN:-gatesyn} ref --top "$top" "${parameters[@]}" $(printf -- '--lib %s ' "${libs[@]}") \
        -o "$work/ref.v" --findings "$work/ref.findings" "${reference[@]}" > "$work/ref.log" 2>&1 \
        || { tail -20 "$work/ref.log"; exit 1; }
fi

# JOB
# A unit that reads past the end of an array gets EQUIV_GOLDEN_X=dont_care, since the reference
# writes that read as x. Behind the top's clock multiplexer eqcheck sees several clocks and takes
# a gated pin register for a clock hazard, which needs EQUIV_TOP_CLOCKS=1: crossings best effort
# and no control rule.
options=(--golden-x "${EQUIV_GOLDEN_X:-free}")
for hold in ${EQUIV_HOLD:-}; do
    options+=(--hold "$hold")
done
if [[ -n ${EQUIV_HINTS:-} ]]; then
    options+=(--hints "$EQUIV_HINTS")
fi
for port in ${EQUIV_REMOVE_PORTS:-}; do
    options+=(--remove-port "$port")
done
for pair in ${EQUIV_RENAME:-}; do
    options+=(--rename "$pair")
done
if [[ ${EQUIV_PAIRED:-0} == 1 ]]; then
    options+=(--paired)
fi
if [[ ${EQUIV_TOP_CLOCKS:-0} == 1 ]]; then
    options+=(--crossings best_effort --control-rule off)
fi
python3 tools/equiv.py --netlist "$netlist" --reference "$work/ref.v" --top "$top" --folder "$work/run" \
    --clock clk $(printf -- '--lib %s ' "${libs[@]}") "${options[@]}" --threads "$threads" --budget "$budget"

# CHECK
# Only exit 0 is a proof; 2 is no answer, which can hide a real difference
cd "$work/run"
status=0
${EQCHECK:-eqcheck} --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' | cut -c1-300
if [[ $status -eq 1 ]]; then
    echo "equiv: $top of $netlist differs from its reference; see $work/run/eqcheck.out" >&2
    exit 1
elif [[ $status -ne 0 ]]; then
    echo "equiv: no proof for $top of $netlist (exit $status); see $work/run/eqcheck.out" >&2
    exit 1
fi
