#!/bin/sh
# Planted faults in the SGL walk

set -u

only=${1:-}
build=build/sgl/planted
common="rtl/pkg/engine_pkg.sv rtl/lib/ram_block.sv rtl/lib/ram_distributed.sv"
passed=0
failed=0

# Edit the walker in a copy of the tree, run the SGL test on it and look for the expected line.
# Compile without optimization, which saves a third of the build and costs little run time.
# plant <name> <sed expression> <expected line>
plant() {
  if [ -n "$only" ] && [ "$only" != "$1" ]; then
    return
  fi
  if python3 scripts/plant.py "$1" --work "$build/$1" --file rtl/core/prp_sgl_walker.sv --sed "$2" \
       --build "verilator --binary --timing -Wno-lint -Wno-style -Irtl/pkg -Itb/unit/common -Itb/unit/context -j 2 \
                --top-module sgl_tb -Mdir build/obj -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' -GSEGMENT_LIMIT=16 -GCOMMANDS=300 \
                $common rtl/core/prp_sgl_walker.sv tb/unit/context/sgl_tb.sv" \
       --run "build/obj/Vsgl_tb +seed=1" --timeout 600 --expect "$3"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# extent cut at the unit end
plant unit_cut \
  's/assign unit_space   = 13.h1000 - {1.b0, data_done\[11:0\]};/assign unit_space   = 13'"'"'h1000;/' \
  'FAIL command .*: extent [0-9]+ is'

# last-unit flag
plant unit_last \
  's/extent_unit_last   <= data_done\[19:12\] == last_unit;/extent_unit_last   <= 1'"'"'b0;/' \
  'FAIL command .*: extent [0-9]+ is'

# command identifier of an SGL extent
plant extent_cid \
  's/          extent_cid         <= cid;/          extent_cid         <= 16'"'"'h0;/' \
  'FAIL command .*: extent for command'

# a zero-length data block is emitted instead of skipped
plant zero_length_emitted \
  's/            if (descriptor_length != 32.d0)$/            if (1'"'"'b1)/' \
  'FAIL command .*: (extent [0-9]+ is|[0-9]+ extents, expected)'

# unknown type reported with the segment status
plant type_status \
  's/          sgl_code = SC_SGL_TYPE;/          sgl_code = SC_SGL_SEGMENT;/' \
  'FAIL command .*BAD_TYPE.*expected one error 11'

# misaligned data block let through
plant block_alignment \
  's/if (descriptor_length != 32.d0 \&\& !descriptor_aligned) begin/if (1'"'"'b0) begin/' \
  'FAIL command .*BAD_BLOCK.*expected one error 0d'

# a data block past the command's length let through
plant block_too_long \
  's/end else if (descriptor_length > 32.(data_left)) begin/end else if (1'"'"'b0) begin/' \
  'FAIL command .*LONG.*expected one error 0f'

# a list that ends short let through
plant list_short \
  's/end else if (state == SGL_END \&\& data_left != 0) begin/end else if (1'"'"'b0) begin/' \
  'FAIL command .*SHORT.*expected one error 0f'

# a Segment descriptor before the end of its segment let through
plant segment_not_last \
  's/assign segment_legal      = descriptor_last \&\& /assign segment_legal      = /' \
  'FAIL command .*SEGMENT_NOT_LAST.*expected one error 0d'

# a Segment descriptor inside a last segment let through
plant segment_in_last \
  's/assign segment_legal      = descriptor_last \&\& !last_segment \&\& /assign segment_legal      = descriptor_last \&\& /' \
  'FAIL command .*SEGMENT_IN_LAST.*expected one error 0d'

# misaligned segment address let through
plant segment_alignment \
  's/\&\& descriptor_address\[3:0\] == 4.h0$/\&\& descriptor_address[1:0] == 2'"'"'h0/' \
  'FAIL command .*BAD_SEGMENT_ADDRESS'

# one segment more than the limit
plant limit_late \
  's/segments_walked < 9.(SEGMENT_LIMIT);/segments_walked <= 9'"'"'(SEGMENT_LIMIT);/' \
  'FAIL command .*R10_LOOP.*past the walked segments'

# one segment fewer than the limit
plant limit_early \
  's/segments_walked < 9.(SEGMENT_LIMIT);/segments_walked < 9'"'"'(SEGMENT_LIMIT - 1);/' \
  'FAIL command .*R10_LOOP.*fetched 15 times'

# no segment limit, so a looping chain never ends
plant no_limit \
  's/segments_walked < 9.(SEGMENT_LIMIT);/1'"'"'b1;/' \
  'FAIL command .*walk hung'

# segment fetch runs to the end of the segment across the page end
plant fetch_page \
  's/if (segment_page_left < 9.d32)/if (1'"'"'b0)/' \
  'FAIL command .*crosses a page'

# segment fetch cursor advanced by half a fetch
plant fetch_advance \
  's/segment_address <= segment_address + {54.h0, segment_chunk, 4.h0};/segment_address <= segment_address + {55'"'"'h0, segment_chunk, 3'"'"'h0};/' \
  'FAIL command .*fetch [0-9]+ at'

# a bad SGL reported but the walk carries on
plant error_without_stop \
  's/|| start_bad_list || sgl_bad;/|| start_bad_list;/' \
  'FAIL command .*(walker not idle after its error|expected one error|walk hung)'

# segment fetch for another command
plant fetch_command \
  '/issue a segment fetch/,/segment_left    <=/ s/fetch_command   <= command;/fetch_command   <= 5'"'"'d0;/' \
  'FAIL command .*: fetch for command'

# segment fetch not cut at the end of its segment
plant fetch_past_segment \
  's/if (segment_left < 28.(segment_chunk))/if (1'"'"'b0)/' \
  'FAIL command .*(outside every segment|runs past its segment)'

# every fetch taken for the end of its segment
plant chunk_always_end \
  's/segment_chunk_end = segment_left == 28.(segment_chunk);/segment_chunk_end = 1'"'"'b1;/' \
  'FAIL command .*GOOD.*unexpected error'

# a failed fetch used as if it had succeeded
plant failed_fetch_used \
  's/if (buffer_stale\[descriptor_done_buffer\] || descriptor_done_error)/if (buffer_stale[descriptor_done_buffer])/; s/          halted <= 1.b1;/          halted <= 1'"'"'b0;/' \
  'FAIL command .*FETCH_ERROR.*(walker went idle after a failed fetch|unexpected error)'

# an SGL walk that neither stops at its error nor at the abort
plant error_and_abort_ignored \
  's/|| start_bad_list || sgl_bad;/|| start_bad_list;/; s/command_abort_slot == command \&\& state != IDLE;/command_abort_slot == command \&\& state < SGL_NEXT;/' \
  'FAIL command .*walker never ready'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
