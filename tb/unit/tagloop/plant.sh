#!/bin/sh
# Planted faults for the tag loop unit test
#
# Each fault is one text replacement in a copy of the RTL. The run passes
# only when the testbench group named with the fault reports a failure.

set -u

build=${PLANT_BUILD:-build/tagloop/planted}
sources="rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv rtl/core/read_issuer.sv \
         rtl/core/completion_reorder.sv tb/unit/tagloop/tagloop_tb.sv"
caught=0
missed=0

# name, file in rtl/core, group, then pairs of original text and replacement
plant() {
  name=$1 file=$2 group=$3
  shift 3
  if python3 scripts/plant.py --prefix plant: --work "$build/$name" --file "rtl/core/$file" \
       --build "verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-INITIALDLY -Irtl/pkg \
                -Itb/unit/common -j 2 --top-module tagloop_tb -Mdir build/sim $sources" \
       --run "build/sim/Vtagloop_tb +test=$group +seed=1" --timeout 1200 --failures -- "$name" "$@"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
}

plant lower_address_from_slot completion_reorder.sv directed \
  "expected_end    = {entry.address_low, 2'b00}" "expected_end    = {entry.slot_offset[4:0], 2'b00}"
plant placement_without_offset completion_reorder.sv random \
  "entry.slot_offset + 10'(offset_bytes[9:2])" "entry.slot_offset"
plant byte_count_against_remaining completion_reorder.sv model \
  "header_byte_count > length_bytes || !fits" "header_byte_count > length_bytes || !fits || header_byte_count > remaining_bytes"
plant grant_quarantined_tag read_issuer.sv model \
  "free_kept = relink ? '1 : free_map | released;" "free_kept = relink ? '1 : free_map | released | quarantine_map;"
plant credit_one_header_short read_issuer.sv directed \
  "read_credit = 6'(blocks) + 6'((first_bytes" "read_credit = 6'(blocks) - 6'd1 + 6'((first_bytes"
plant quarantine_credit_leak read_issuer.sv directed \
  "credit_free <= credit_free + (release_valid ? 10'(release_credit) : 10'd0)" \
  "credit_free <= credit_free + (release_valid && live_map[release_index] ? 10'(release_credit) : 10'd0)"
plant timeout_at_zero_remaining read_issuer.sv model \
  "scan_expired && scan_live && scan_outstanding" "scan_expired && scan_live"
plant no_quarantine_timeout read_issuer.sv model \
  "assign quarantine_expired = link_up &&" "assign quarantine_expired = 1'b0 &&"
plant retire_on_link_loss_edge read_issuer.sv model \
  "if (!link_up)
      retire_now" "if (link_up && !rx_link_up)
      retire_now" \
  "link_up && rx_link_up && !retrain_pending" "link_up && !retrain_pending"
plant no_retired_fetch_done completion_reorder.sv directed \
  "assign scan_report = !header &&" "assign scan_report = 1'b0 &&"
plant abort_keeps_slots completion_reorder.sv directed \
  "slot_state[slot] <= SLOT_DEAD;" "slot_state[slot] <= slot_state[slot];"
plant no_block_check completion_reorder.sv directed \
  "malformed       = other_fault || beat_overlap;" "malformed       = other_fault;"
plant repeat_counted completion_reorder.sv directed \
  "(unsuccessful || (fits && !beat_repeat))" "(unsuccessful || fits)" \
  "10'(remaining_bytes - beat_new_bytes)" "10'(remaining_bytes - header_bytes)"

echo "plant: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
