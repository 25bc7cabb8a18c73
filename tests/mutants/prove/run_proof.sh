#!/usr/bin/env bash
# Formal proofs of the equivalent mutants

set -u
cd "$(dirname "$0")/../../.."

usage() {
    echo "usage: tests/mutants/prove/run_proof.sh PROOF" >&2
    echo "proofs: front-tags read-rule lane mutant-01 mutant-01-exact mutant-96 mutant-98" >&2
    echo "checks: front-tags-planted read-rule-planted lane-planted read-planted mutant-01-unassumed" >&2
    echo "        mutant-01-exact-unassumed mutant-96-unassumed mutant-98-caught" >&2
    exit 2
}

[ $# -eq 1 ] || usage
name=$1
prove=tests/mutants/prove
source=$(realpath -m "${MUTANT_C0_SOURCE:-build/c0/source}")
work=$(realpath -m "${MUTANT_PROOF_DIR:-build/mutant-proofs}")/$name
limit=${PROOF_TIMEOUT:-900}
here=$(pwd)

say() { echo "proofs: $*"; }

if [ ! -f "$source/rtl/quad/rxa_quad.v" ]; then
    say "$name: no C0 sources in $source, cannot run"
    exit 2
fi
rm -rf "$work"
mkdir -p "$work"

# Copy the named sources and apply a patch without fuzz
patched() {
    local target=$1 patch_file=$2
    mkdir -p "$target"
    cp -R "$source/rtl" "$source/tb" "$target/"
    if ! patch -d "$target" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
            < "$patch_file" > "$target.patch.log" 2>&1; then
        cat "$target.patch.log"
        say "$name: $patch_file does not apply, cannot run"
        exit 2
    fi
}

# Patch a copy with a mutant and rename its modules with the prefix mut_
mutant() {
    patched "$work/mutant" "$1"
    if ! python3 -B tests/lockstep/prefix_rtl.py "$work/mutant" "$work/prefixed" mut_ "$work/prefixed.list" \
            > "$work/prefix.log" 2>&1; then
        cat "$work/prefix.log"
        say "$name: the mutated copy could not be renamed, cannot run"
        exit 2
    fi
    shadow=$work/prefixed
}

# Write black boxes for modules that a proof cuts out
boxes() {
    if ! python3 -B $prove/blackbox.py "$@" > "$work/boxes.v"; then
        say "$name: black boxes could not be written, cannot run"
        exit 2
    fi
}

gold=$source
mode=prove
depth=2
engine="smtbmc yices"
multiclock=off
strip=""
checkers=()

case $name in
    front-tags | front-tags-planted)
        # the mended front end of N2 and C1 loads the ordered-set type on another condition
        plant=$prove/planted-front.patch
        grep -q in_training "$source/rtl/quad/rxa_lane_rx.v" && plant=$prove/planted-front-mended.patch
        [ "$name" = front-tags-planted ] && { patched "$work/gold" $plant; gold=$work/gold; }
        top=rxa_lane_rx
        boxes "$gold/rtl/quad/rxa_hunter.v"
        files=("$gold/rtl/quad/rxa_lane_rx.v" "$work/boxes.v")
        checkers=(tag_rule.sv bind_front.sv)
        ;;
    read-rule | read-rule-planted)
        [ "$name" = read-rule-planted ] && { patched "$work/gold" $prove/planted-read-rule.patch; gold=$work/gold; }
        top=rxa_quad_read
        files=("$gold/rtl/quad/rxa_fifo_read.v" "$gold/rtl/quad/rxa_quad_read.v")
        checkers=(read_rule.sv bind_read_rule.sv)
        ;;
    lane | lane-planted)
        [ "$name" = lane-planted ] && { patched "$work/gold" $prove/planted-lane.patch; gold=$work/gold; }
        top=rxa_prove_lane
        multiclock=on
        depth=1
        engine="smtbmc --stbv yices"
        boxes "$gold/rtl/models/fakeregfile_64x64.v"
        files=("$gold/rtl/common/rxa_clock_gate.v" "$gold/rtl/common/rxa_ram_64x64.v"
               "$gold/rtl/common/rxa_reset_sync.v" "$gold/rtl/common/rxa_sync.v"
               "$gold/rtl/quad/rxa_fifo_read.v" "$gold/rtl/quad/rxa_lane_fifo.v"
               "$gold/rtl/quad/rxa_quad_reset.v" "$gold/tb/models/ICGx1_ASAP7_75t_R.v" "$work/boxes.v")
        checkers=(tag_rule.sv read_rule.sv head_rule.sv lane.sv lane_lemmas.sv bind_lane.sv)
        ;;
    mutant-01 | mutant-01-exact | mutant-96 | read-planted | mutant-01-unassumed | mutant-01-exact-unassumed | mutant-96-unassumed)
        case $name in
            read-planted) mutant $prove/planted-read.patch ;;
            *) mutant tests/mutants/${name%-unassumed}.patch ;;
        esac
        top=rxa_quad_read
        depth=3
        files=("$gold/rtl/quad/rxa_fifo_read.v" "$gold/rtl/quad/rxa_quad_read.v"
               "$shadow/rtl/quad/rxa_quad_read.v" "$shadow/rtl/quad/rxa_fifo_read.v")
        checkers=(head_rule.sv read_env.sv read_shadow.sv read_lemmas.sv bind_read_pair.sv)
        case $name in
            *-unassumed) ;;
            *) checkers+=(bind_head_assumed.sv) ;;
        esac
        ;;
    mutant-98 | mutant-98-caught)
        case $name in
            mutant-98) mutant tests/mutants/mutant-98.patch ;;
            *) mutant tests/mutants/mutant-11.patch ;;
        esac
        top=rxa_flit_path
        boxes "$gold/rtl/top/rxa_stage.v" "$gold/rtl/top/rxa_xbar.v" "$gold/rtl/top/rxa_reassembly.v" \
              "$gold/rtl/top/rxa_buffer.v" "$gold/rtl/top/rxa_flit_slots.v"
        files=("$gold/rtl/top/rxa_flit_queue.v" "$gold/rtl/top/rxa_flit_read.v" "$gold/rtl/top/rxa_flit_path.v"
               "$shadow/rtl/top/rxa_flit_queue.v" "$shadow/rtl/top/rxa_flit_read.v" "$work/boxes.v")
        checkers=(queue_shadow.sv queue_lemmas.sv bind_queue.sv)
        # The queue's and reader's own assertions hold only with the stages
        # that feed them, which this proof cuts out, so they are dropped.
        strip='chformal -remove a:src=*/rtl/top/*.v:* t:$check %i'
        ;;
    *)
        usage
        ;;
esac

# Look for a counterexample alone in the planted and unassumed checks
case $name in
    *-planted | *-unassumed | *-caught)
        mode=bmc
        depth=24
        ;;
esac

for checker in "${checkers[@]}"; do
    files+=("$here/$prove/$checker")
done

# N1's read side has the threshold input, which the shadow then takes too
defines=""
if grep -q t2q_skip_threshold "$gold/rtl/quad/rxa_quad_read.v"; then
    defines="-D RXA_SKIP_THRESHOLD"
fi

# Write the job
{
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    echo "multiclock $multiclock"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang $defines --top $top ${files[*]}"
    echo "hierarchy -top $top"
    echo "cutpoint -blackbox"
    [ -n "$strip" ] && echo "$strip"
} > "$work/$name.sby"

# Run the model checker, and pass on a proof alone
say "$name: $mode of $top, depth $depth, in $work"
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f "$name.sby") > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'summary: *failed assertion' "$work/run.log" | sed -E 's/.*summary: *//; s#[^ ]*/(tests/mutants/prove/)#\1#' |
    sort -u | sed "s/^/proofs:   $name: /"

if grep -q 'DONE (PASS, rc=0)' "$work/run.log"; then
    result=proved
elif grep -q 'DONE (FAIL, rc=2)' "$work/run.log"; then
    result=counterexample
elif [ "$status" -eq 124 ]; then
    result="undecided (timeout after $limit s)"
else
    result="undecided (exit $status), see $work/run.log"
fi

if [ "$mode" = bmc ] && [ "$result" = proved ]; then
    result="no counterexample within $depth steps"
fi

say "$name: $result in $seconds s"
case $result in
    proved) exit 0 ;;
    counterexample) exit 1 ;;
    *) exit 2 ;;
esac
