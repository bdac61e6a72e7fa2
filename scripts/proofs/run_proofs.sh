#!/bin/sh
# Mutant equivalence proofs and their bad inputs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutant_proofs}
shift $(($# > 0 ? 1 : 0))
only=" $* "
mkdir -p "$work"
cases=$root/tests/cases/mutants
proofs=$root/scripts/proofs
failed=0

# Run one proof and record its verdict
prove() {
  name=$1
  shift
  case "$only" in
    "  " | *" $name "*) ;;
    *) return ;;
  esac
  echo "proofs: $name"
  if python3 "$root/scripts/mutant_proof.py" --work "$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "proofs: $name passed ($(grep -o 'sby exit.*' "$work/$name.log"))"
  else
    echo "proofs: $name FAILED, see $work/$name.log"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Mutant 24, fill_more kept after the last fill
sequencer="--rtl swa_clock_gate.sv swa_sequencer.sv --depth 10 --match-registers"
prove m24 --patch "$cases/24_fill_more_kept.patch" --top sequencer_fill_more \
  --engine "smtbmc yices" --harness "$proofs/sequencer_fill_more.sv" "$proofs/sequencer_lemmas.sv" $sequencer --differ fill_more
prove m24_bad --patch "$cases/24_fill_ahead_of_loads.patch" --top sequencer_fill_more \
  --engine "smtbmc yices" --harness "$proofs/sequencer_fill_more.sv" "$proofs/sequencer_lemmas.sv" $sequencer --differ fill_more \
  --bounded --expect fail

# Mutant 26, bit 11 of the row sum at 1 in the small-sum compare
normalizer="--rtl swa_clock_gate.sv swa_normalizer.sv --match-registers"
datapath='operand_reciprocal.*|nibble_product.*|partial_(low|high).*|product\[.*|g_round.*|g_slice.*|slice'
prove m26 --patch "$cases/26_small_sum_bit11.patch" --top normalizer_small_sum \
  --engine "smtbmc yices" --harness "$proofs/normalizer_small_sum.sv" $normalizer --differ "$datapath" --depth 16
prove m26_bad --patch "$cases/26_small_sum_bit7.patch" --top normalizer_small_sum \
  --engine "smtbmc yices" --harness "$proofs/normalizer_small_sum.sv" $normalizer --differ "$datapath" --depth 24 \
  --bounded --expect fail

# The mutant with wr_data compared in every cycle, which a long reset breaks
prove m26_every_cycle --patch "$cases/26_small_sum_bit11.patch" --top normalizer_small_sum \
  --define PORTS_ONLY EVERY_CYCLE --engine "smtbmc yices" --harness "$proofs/normalizer_small_sum.sv" $normalizer \
  --differ "$datapath" --depth 12 --bounded --expect fail

# The bad input again with the ports alone, to show the slice that changes
prove m26_bad_ports --patch "$cases/26_small_sum_bit7.patch" --top normalizer_small_sum --define PORTS_ONLY \
  --engine "smtbmc yices" --harness "$proofs/normalizer_small_sum.sv" $normalizer --differ "$datapath" --depth 34 \
  --bounded --expect fail

# Mutant 7, Q buffer 1 captures read data in every cycle. A bad input on the
# buffer alone shows only after two query heads, beyond 140 cycles, so the bad
# input adds the fill start of m24_bad to the mutant.
buffer="--rtl swa_clock_gate.sv swa_sequencer.sv swa_sram_256x256.sv --match-registers"
prove m07 --patch "$cases/07_region_q1_read_always.patch" --top region_q1_read \
  --engine "smtbmc yices" --harness "$proofs/region_q1_read.sv" "$proofs/sequencer_lemmas.sv" $buffer --differ 'q1_rdata|g_unit\.u_q1\..*' \
  --depth 10
prove m07_bad --patch "$cases/07_read_always_fill_ahead.patch" --top region_q1_read \
  --engine "smtbmc yices" --harness "$proofs/region_q1_read.sv" "$proofs/sequencer_lemmas.sv" $buffer --differ 'q1_rdata|g_unit\.u_q1\..*' \
  --depth 10 --bounded --expect fail

# Mutant 94 is undecided, so only its harness is checked, against lane 1's
# result tag loading in every cycle
prove m94_bad --patch "$cases/94_lane1_tag_enable.patch" --top lane_key_enable --define PORTS_ONLY \
  --engine "smtbmc yices" --harness "$proofs/lane_key_enable.sv" --rtl swa_clock_gate.sv swa_lane.sv \
  --depth 12 --bounded --expect fail

if [ "$failed" -ne 0 ]; then
  echo "proofs: $failed FAILED"
  exit 1
fi
echo "proofs: all passed"
