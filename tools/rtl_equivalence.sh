#!/bin/bash
# usage: rtl_equivalence.sh WORK UNIT.. [--drop FAULT]
set -u
work=$1
shift
units=()
fault=
while [ $# -gt 0 ]; do
  case $1 in
    --drop) fault=$2; shift 2 ;;
    *) units+=("$1"); shift ;;
  esac
done
lib_dir=$PLATFORM_DIR/lib/NLDM
root=$PWD

fail() { echo "ERROR: $*"; exit 1; }
[ ${#units[@]} -gt 0 ] || fail "no RTL unit to check"

# RELEASE TREE
git cat-file -e "$RTL_RELEASE^{commit}" 2>/dev/null || fail "commit $RTL_RELEASE (release 2.1) is not in this clone, \
which may be shallow; fetch the history (git fetch --unshallow) and run again"
mkdir -p "$work" && work=$(realpath "$work") || exit 1
rm -rf "$work/release" && mkdir -p "$work/release"
git archive "$RTL_RELEASE" rtl design.json | tar -x -C "$work/release" || fail "cannot write the RTL of $RTL_RELEASE"

sources() { $PYTHON -c 'import json, sys; print(*(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$@"; }
release_sources=$(sources "$work/release/design.json" "$work/release") || exit 1
current_sources=$(sources design.json "$root") || exit 1

# LIBRARIES
cells="$(ls $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_SS_nldm_2*.lib.gz) $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
macros=$(printf "$lib_dir/%s.lib " fakeregfile_128x64 fakeram_256x128 fakeram7_256x32)
for file in $cells $macros; do test -f "$file" || fail "no library $file"; done
liberty=$(printf "'%s', " $cells $macros | sed 's/, $//')
reference_libs=$(printf -- "--lib %s " $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $macros)
synthesis_libs=$(printf -- "--lib %s " $cells $macros)

status=0
for unit in "${units[@]}"; do
  dir=$work/$unit
  rm -rf "$dir" && mkdir -p "$dir/inputs"
  unit_sources=$current_sources

  # PLANTED FAULT
  if [ -n "$fault" ]; then
    $PYTHON tests/cases/fma_drop_addend_bit.py --drop "$fault" rtl/helike_fma.sv "$dir/helike_fma.sv" || exit 1
    unit_sources=${unit_sources//$root\/rtl\/helike_fma.sv/$dir\/helike_fma.sv}
    [[ " $unit_sources " == *" $dir/helike_fma.sv "* ]] || fail "the design list does not read rtl/helike_fma.sv"
  fi

  # REFERENCES AND NETLIST
  gatesyn ref --top "$unit" $reference_libs --findings "$dir/release.findings" -o "$dir/inputs/release.v" \
    $release_sources > "$dir/release_ref.log" 2>&1 || { tail -20 "$dir/release_ref.log"; exit 1; }
  gatesyn ref --top "$unit" $reference_libs --findings "$dir/current.findings" -o "$dir/inputs/current.v" \
    $unit_sources > "$dir/current_ref.log" 2>&1 || { tail -20 "$dir/current_ref.log"; exit 1; }
  gatesyn --top "$unit" $synthesis_libs --same-polarity --threads "$THREADS" --period "$PERIOD_PS" \
    --stages "$dir/inputs/stages" -o "$dir/inputs/netlist.v" $unit_sources > "$dir/synth.log" 2>&1 \
    || { tail -20 "$dir/synth.log"; exit 1; }

  # SAME NETLIST
  # Where the release's RTL synthesizes to the same netlist, byte for byte, and synthesis proved each netlist equal
  # to its RTL as read (PROOF-001), the two RTL versions are equal without a search. This serves units whose
  # edits touch only their assertions, such as the sequencer, whose program store no reset sets, so that the
  # search below finds no relation within its budget.
  gatesyn --top "$unit" $synthesis_libs --same-polarity --threads "$THREADS" --period "$PERIOD_PS" \
    -o "$dir/release_netlist.v" $release_sources > "$dir/release_synth.log" 2>&1 \
    || { tail -20 "$dir/release_synth.log"; exit 1; }
  if cmp -s "$dir/inputs/netlist.v" "$dir/release_netlist.v"; then
    if grep -q 'PROOF-001.*proved' "$dir/synth.log" && grep -q 'PROOF-001.*proved' "$dir/release_synth.log"; then
      echo "$unit: the current and the release RTL synthesize to the same netlist, each proved by synthesis (PROOF-001)"
      if [ -n "$fault" ]; then
        echo "ERROR: the planted fault ($fault) left the netlist unchanged"
        status=1
      fi
      continue
    fi
    echo "$unit: the same netlist from both RTL versions, but synthesis did not prove both (PROOF-001); searching"
  fi

  # PROOFS
  # The netlist is proved against the current RTL and then against release 2.1's, so the two RTL versions are
  # equal through it. With a fault only the second proof counts, and it must end in a difference.
  # A pipeline without a reset is compared once it has filled, and a unit with state from its reset on.
  if [[ " $SETTLED_UNITS " == *" $unit "* ]]; then
    mode=settled
    mode_keys="settle_ticks: $SETTLE_TICKS"
  else
    grep -q '^ *input  *logic  *reset,' "$root/rtl/$unit.sv" || fail "$unit has no reset input and is not listed as settled"
    mode=reset
    mode_keys='reset: {reset: 1}\nreset_cycles: 2'
  fi
  for golden in current release; do
    sed -e "s|@GOLDEN@|$golden|g" -e "s|@TOP@|$unit|" -e "s|@LIBERTY@|$liberty|" -e "s|@MODE@|$mode|" -e "s|@MODE_KEYS@|$mode_keys|" \
      -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" "$root/tools/rtl_equivalence_job.yaml.in" > "$dir/$golden.yaml"
    start=$(date +%s)
    (cd "$dir" && eqcheck --config "$golden.yaml" > "$golden.run.log" 2>&1)
    exit_code=$?
    verdict=$(grep -h -E 'Found difference for|Verdict:' "$dir/$golden.run.log" | sed 's/^\(\[[^]]*\] \)*//' | cut -c1-160)
    echo "$unit against the $golden RTL${fault:+ (without the $fault bit)}: exit $exit_code after $(( $(date +%s) - start )) s"
    echo "$verdict"
    if [ -n "$fault" ] && [ $golden = release ]; then
      test $exit_code -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' "$dir/$golden.run.log" \
        || { echo "ERROR: the planted fault ($fault) gave exit $exit_code, not a difference"; status=1; }
    else
      test $exit_code -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' "$dir/$golden.run.log" \
        || { tail -20 "$dir/$golden.run.log"; status=1; }
    fi
  done
done
exit $status
