#!/usr/bin/env bash
# One unit of the clock-gate equivalence (run by `make equiv-gates`)
#
# Usage: tools/eqcheck_gates.sh FOLDER, with the unit's settings from
# scripts/gates_equiv.mk in the environment.
#
# The candidate RTL is synthesized, and the netlist is proved equal to the
# golden RTL (job claim) and to the candidate RTL (job link), both in mode
# reset, so the two RTL versions are equal after the reset. Only exit 0 of
# both jobs passes.

set -euo pipefail

folder=$1
tools=$(cd "$(dirname "$0")" && pwd)

quote_list() {
    local first=1 word
    for word in "$@"; do
        [[ $first -eq 1 ]] || printf ', '
        printf "'%s'" "$word"
        first=0
    done
}

yaml_map() {
    local map="" setting
    for setting in "$@"; do
        map+="${map:+, }${setting%%=*}: ${setting#*=}"
    done
    printf '%s' "$map"
}

for input in $GATES_GOLDEN_RTL $GATES_CANDIDATE_RTL $GATES_LIBS; do
    if [[ ! -f $input ]]; then
        echo "eqcheck_gates: missing input $input" >&2
        exit 1
    fi
done

rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")

libs=()
lib_args=()
for lib in $GATES_LIBS; do
    libs+=("$(realpath "$lib")")
    lib_args+=(--lib "$(realpath "$lib")")
done
parameter_args=()
for setting in $GATES_PARAMETERS; do
    parameter_args+=(-G "$setting")
done

# References of both RTL versions, and the candidate's netlist
for side in golden candidate; do
    sources=GATES_${side^^}_RTL
    mkdir -p "$folder/$side"
    $SYNTH ref --top "$GATES_TOP" --threads "$GATES_THREADS" "${lib_args[@]}" "${parameter_args[@]}" \
        --findings "$folder/$side/reference.v.found" -o "$folder/$side/reference.v" \
        ${!sources} > "$folder/$side/reference.log" 2>&1 ||
        { echo "eqcheck_gates: the $side reference failed, see $folder/$side/reference.log" >&2; exit 1; }
done

GATES_SYNTH_DIR=$folder/netlist GATES_RTL="$GATES_CANDIDATE_RTL" \
    $SYNTH "$tools/gates_synth.tcl" > "$folder/synth.log" 2>&1 ||
    { echo "eqcheck_gates: synthesis failed, see $folder/synth.log" >&2; exit 1; }

# Both jobs, in the real folder with private copies one folder below
status=0
: > "$folder/result.txt"
for job in claim link; do
    side=golden
    [[ $job == link ]] && side=candidate
    work=$folder/$job
    mkdir -p "$work/in"
    cp "$folder/$side/reference.v" "$folder/$side/reference.v.boxes" "$work/in/"
    cp "$folder/netlist/$GATES_TOP.v" "$work/in/netlist.v"
    cp -r "$folder/netlist/stages" "$work/in/stages"

    golden_x=free
    if awk '{print $1}' "$folder/$side/reference.v.found" | grep -qxE 'x|undriven|full_case|parallel_case'; then
        golden_x=dont_care
    fi

    sed -e "s|@TOP@|$GATES_TOP|" \
        -e "s|@LIBERTY@|$(quote_list "${libs[@]}")|" \
        -e "s|@CLOCKS@|$(quote_list $GATES_CLOCKS)|" \
        -e "s|@CONTROL_RULE@|$GATES_CONTROL_RULE|" \
        -e "s|@CONSTANTS@|$(yaml_map $GATES_CONSTANTS)|" \
        -e "s|@RESETS@|$(yaml_map $GATES_RESETS)|" \
        -e "s|@RESET_CYCLES@|$GATES_RESET_CYCLES|" \
        -e "s|@GOLDEN_X@|$golden_x|" \
        -e "s|@THREADS@|$GATES_THREADS|" \
        -e "s|@BUDGET@|$GATES_BUDGET_S|" \
        "$tools/eqcheck_gates_job.yaml.in" > "$work/job.yaml"

    # The budget stops the search; the outer limit only catches a hung process.
    start=$(date +%s)
    job_status=0
    (cd "$work" && timeout $((GATES_BUDGET_S + 600)) $EQUIV --config job.yaml > run.log 2>&1) || job_status=$?
    seconds=$(($(date +%s) - start))
    grep -o 'Verdict: .*' "$work/run.log" | tail -1 > "$work/verdict.txt" || true
    case $job_status in
        0) outcome=equal ;;
        1) outcome="not equal" ;;
        2) outcome="no answer within the budget" ;;
        3|4) outcome="input refused" ;;
        *) outcome="no run" ;;
    esac
    echo "$GATES_NAME $job: $outcome after $seconds s (exit $job_status)" >> "$folder/result.txt"
    [[ $job_status -eq 0 ]] || status=1
done

cat "$folder/result.txt"
exit $status
