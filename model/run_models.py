#!/usr/bin/env python3
"""Protocol model runs"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
import plant  # noqa: E402

MODEL_DIR = pathlib.Path(__file__).resolve().parent
MODELS = ["tag_messages", "tag_pipeline", "slot_pipeline", "slot_pipeline_two_stages", "read_blocks",
          "read_blocks_split", "backend_messages", "usb_write"]

# The read block model with pieces split inside a block, at three blocks
# because four take about 300 s
SPLIT_EDITS = [("  BLOCKS: 6;\n", "  BLOCKS: 3;\n"), ("  INSIDE_SPLITS: 0;\n", "  INSIDE_SPLITS: 1;\n"),
               ("  EXTRA_SPLIT: false;\n", "  EXTRA_SPLIT: true;\n")]

# A variant is a model checked again with its constants edited.
VARIANTS = {
    "slot_pipeline_two_stages": ("slot_pipeline", [("  WRITE_STAGES: 3;\n", "  WRITE_STAGES: 2;\n")]),
    "read_blocks_split": ("read_blocks", SPLIT_EDITS + [
        ("      -- free the tag on its last byte\n",
         "      if split & p.kind = PIECE_OWN & fits then\n"
         "        cover \"completer's piece split inside a block counted\" true;\n"
         "      end;\n"
         "\n"
         "      -- free the tag on its last byte\n")]),
}
TIME_LIMIT = 300
MODEL_THREADS = 2

# Each planted bug is one text replacement in a real model, or two where a
# fault touches two lines ("also"). Every anchor must appear exactly once, so
# that a bug follows its line when the model changes.
BUGS = [
    {
        "name": "timeout_frees_tag",
        "model": "tag_messages",
        "old": '  rule "completion timeout"\n'
               '    tags[t].state = TAG_LIVE\n'
               '  ==>\n'
               '  begin\n'
               '    quarantine_tag(t);\n',
        "new": '  rule "completion timeout"\n'
               '    tags[t].state = TAG_LIVE\n'
               '  ==>\n'
               '  begin\n'
               '    idle_context(tags[t].owner);\n'
               '    free_tag(t);\n',
        "expect": 'invariant "completions fit in reserved credit" failed',
    },
    {
        "name": "credit_at_timeout",
        "model": "tag_messages",
        "old": "  tags[t].state := TAG_QUARANTINED;\n",
        "new": "  tags[t].state := TAG_QUARANTINED;\n"
               "  credit_free := credit_free + tags[t].credit;\n"
               "  tags[t].credit := 0;\n",
        "expect": 'invariant "completions fit in reserved credit" failed',
    },
    {
        "name": "no_quarantine_timeout",
        "model": "tag_messages",
        "old": "    tags[t].state = TAG_QUARANTINED & !retrain_pending & link = LINK_UP\n",
        "new": "    false & tags[t].state = TAG_QUARANTINED & !retrain_pending & link = LINK_UP\n",
        "expect": "deadlock",
    },
    {
        "name": "byte_count_against_remaining",
        "model": "tag_messages",
        "old": "  return byte_count > length | size > byte_count | size > remaining;\n",
        "new": "  return byte_count > remaining | size > byte_count;\n",
        "expect": "well-formed completion judged malformed",
    },
    {
        "name": "relink_keeps_completions",
        "model": "tag_messages",
        "old": "  link = LINK_DOWN\n"
               "==>\n"
               "begin\n"
               "  for m: Slot do\n"
               "    empty_slot(m);\n"
               "  end;\n",
        "new": "  link = LINK_DOWN\n"
               "==>\n"
               "begin\n",
        "expect": 'invariant "completions fit in reserved credit" failed',
    },
    {
        "name": "grant_quarantined_tag",
        "model": "tag_messages",
        "old": "    & tags[t].state = TAG_FREE\n",
        "new": "    & tags[t].state != TAG_LIVE\n",
        "expect": 'invariant "credit conserved" failed',
    },
    {
        "name": "late_tag_update",
        "model": "tag_pipeline",
        "old": "  UPDATE_LATENCY: 1;\n",
        "new": "  UPDATE_LATENCY: 2;\n",
        "expect": "update lost a completion",
    },
    {
        "name": "timeout_at_zero_remaining",
        "model": "tag_pipeline",
        "old": "(tags[timeout].state = TAG_LIVE & tags[timeout].remaining > 0)",
        "new": "(tags[timeout].state = TAG_LIVE)",
        "expect": "write of out-of-range value into slots_free",
    },
    {
        "name": "retire_on_link_loss_edge",
        "model": "tag_pipeline",
        "old": "    if link_now = LINK_DOWN then\n      for t: TagIndex do\n",
        "new": "    if event = EVENT_LINK_LOST then\n      for t: TagIndex do\n",
        "expect": "live tag at link training",
    },
    {
        "name": "train_with_update_in_flight",
        "model": "tag_pipeline",
        "old": "  link = LINK_DOWN & retired & pipeline_empty()\n",
        "new": "  link = LINK_DOWN & retired\n",
        "expect": "update of a free tag",
    },
    {
        "name": "credit_counter_priority",
        "model": "tag_pipeline",
        "old": "    credit_free := credit_free + credit_in - credit_out;\n",
        "new": "    if credit_out > 0 then\n"
               "      credit_free := credit_free - credit_out;\n"
               "    else\n"
               "      credit_free := credit_free + credit_in;\n"
               "    end;\n",
        "expect": 'invariant "credit conserved" failed',
    },
    {
        "name": "abort_mark_late",
        "model": "slot_pipeline",
        "old": "  quiet: boolean;\n",
        "new": "  quiet: boolean;\n"
               "  abort_late: CommandOption;\n",
        "also": [("    idle_command(c);\n  end;\n  quiet := false;\n",
                  "    idle_command(c);\n  end;\n  quiet := false;\n  abort_late := NO_COMMAND;\n"),
                 ("      for i: SlotIndex do\n"
                  "        if held_by(now_slots[i], abort) & !(handed & i = head) then\n"
                  "          park_slot(i, SLOT_ABORTED);\n"
                  "        end;\n"
                  "      end;\n", ""),
                 ("    -- allocate the lowest free slot for the command's next unit\n",
                  "    if abort_late != NO_COMMAND then\n"
                  "      for i: SlotIndex do\n"
                  "        if held_by(now_slots[i], abort_late) & !(handed & i = head) then\n"
                  "          park_slot(i, SLOT_ABORTED);\n"
                  "        end;\n"
                  "      end;\n"
                  "    end;\n"
                  "    abort_late := abort;\n"
                  "\n"
                  "    -- allocate the lowest free slot for the command's next unit\n")],
        "expect": "slot handed off after its command's abort",
    },
    {
        "name": "abort_skips_complete_slot",
        "model": "slot_pipeline",
        "old": "          park_slot(i, SLOT_ABORTED);\n",
        "new": "          if now_slots[i].state = SLOT_FILLING then\n"
               "            park_slot(i, SLOT_ABORTED);\n"
               "          end;\n",
        "expect": "slot handed off after its command's abort",
    },
    {
        "name": "aborted_free_ignores_pipeline",
        "model": "slot_pipeline",
        "old": "      elsif now_slots[head].state = SLOT_ABORTED & !write_pending(head, now_stages) then\n",
        "new": "      elsif now_slots[head].state = SLOT_ABORTED then\n",
        "expect": "row written into a slot after it was freed",
    },
    {
        "name": "fill_beside_completion_row",
        "model": "slot_pipeline",
        "old": "    if now_fill_count > 0 & !completion_row & ",
        "new": "    if now_fill_count > 0 & ",
        "expect": "fill row and completion row in one clock",
    },
    {
        "name": "overlap_counted_in_full",
        "model": "read_blocks",
        "old": "      fits := new_bytes <= remaining;\n",
        "new": "      fits := size <= remaining;\n",
        "also": [("      if fits then\n"
                  "        remaining := remaining - new_bytes;\n",
                  "      if fits & new_bytes > 0 then\n"
                  "        remaining := remaining - size;\n"
                  "      end;\n"
                  "      if fits & !overlap then\n")],
        "expect": 'invariant "tag waits only for the completer\'s own pieces" failed',
    },
    {
        "name": "fit_on_whole_payload",
        "model": "read_blocks",
        "old": "      fits := new_bytes <= remaining;\n",
        "new": "      fits := size <= remaining;\n",
        "expect": 'invariant "tag waits only for the completer\'s own pieces" failed',
    },
    {
        "name": "overlap_subtracts_whole_payload",
        "model": "read_blocks",
        "old": "        remaining := remaining - new_bytes;\n",
        "new": "        remaining := remaining - (size <= remaining ? size : new_bytes);\n",
        "expect": 'invariant "bytes remaining equal the blocks not yet recorded" failed',
    },
    {
        "name": "record_before_check",
        "model": "read_blocks",
        "old": "      size := piece_bytes(p);\n",
        "new": "      size := piece_bytes(p);\n"
               "      for b: Block do\n"
               "        if in_piece(p, b) then\n"
               "          recorded[b] := true;\n"
               "        end;\n"
               "      end;\n",
        "expect": 'invariant "command fails only for an extra piece, a repeat or a split piece" failed',
    },
    {
        "name": "split_records_blocks",
        "model": "read_blocks",
        "old": "        if split then\n"
               "          split_counted := split_counted + new_bytes;\n"
               "        else\n",
        "new": "        if split then\n"
               "          split_counted := split_counted + new_bytes;\n"
               "        end;\n"
               "        if true then\n",
        "also": SPLIT_EDITS,
        "expect": 'invariant "bytes remaining equal the blocks not yet recorded" failed',
    },
    {
        "name": "split_not_malformed",
        "model": "read_blocks",
        "old": "      if overlap | split then\n",
        "new": "      if overlap then\n",
        "also": SPLIT_EDITS,
        "expect": 'invariant "split piece fails the command" failed',
    },
    {
        "name": "duplicate_counted_as_rejection",
        "model": "backend_messages",
        "old": '      cover "duplicate discarded" true;\n',
        "new": '      cover "duplicate discarded" true;\n'
               '      count_rejection(arrived.replay, true, arrived.frame.ordinal);\n',
        "expect": "good frame already accepted counted as a rejection",
    },
    {
        "name": "timer_runs_during_replay",
        "model": "backend_messages",
        "old": "  phase = ENGINE_RUNNING & locked & retained_count > 0 & replay_next = retained_count\n"
               "  & settled()\n",
        "new": "  phase = ENGINE_RUNNING & locked & retained_count > 0\n"
               "  & acknowledgement_seen = expected\n",
        "expect": "acknowledgement timeout replays a frame that was not lost",
    },
    {
        "name": "freed_count_restarts_full",
        "model": "backend_messages",
        "old": "  freed_ahead := free_buffers();\n",
        "new": "  freed_ahead := FLASH_BUFFERS;\n",
        "expect": 'invariant "credit within the free buffers" failed',
    },
    {
        "name": "restart_frame_needs_sequence",
        "model": "backend_messages",
        "old": "  elsif arrived.frame.kind = FRAME_RESTART then\n"
               "    accept_restart(arrived.frame);\n",
        "new": "  elsif arrived.frame.kind = FRAME_RESTART then\n"
               "    if arrived.frame.sequence = expected then\n"
               "      accept_restart(arrived.frame);\n"
               "    end;\n",
        "expect": 'invariant "restart handshake ends after one frame per fault" failed',
    },
    {
        "name": "decision_registered_txe",
        "model": "usb_write",
        "old": "    strobe_next := candidate & !txe_high;\n",
        "new": "    strobe_next := candidate & !txe_sample;\n",
        "expect": "bridge copy of WR# differs from the pin",
    },
    {
        "name": "byte_taken_txe_high",
        "model": "usb_write",
        "old": "    byte_sent := write_seen & !txe_sample;\n",
        "new": "    byte_sent := write_seen;\n",
        "expect": 'invariant "every byte pushed is queued or at the host" failed',
    },
    {
        "name": "write_strobe_ignores_txe",
        "model": "usb_write",
        "old": "    strobe_now := candidate_seen & !txe_sample;\n",
        "new": "    strobe_now := candidate_seen;\n",
        "also": [("    strobe_next := candidate & !txe_high;\n", "    strobe_next := candidate;\n")],
        "expect": "WR# low with TXE# high beyond one edge",
    },
    {
        "name": "strobe_ignores_take",
        "model": "usb_write",
        "old": "    candidate := strobe_now ? after_send >= 2 : after_send != 0;\n",
        "new": "    candidate := after_send != 0;\n",
        "expect": "host receives a byte out of order",
    },
]


def run(command, log, timeout=None):
    return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)


def check_model(source, work, name, threads):
    """Build and run one model, return (ok, output, seconds)."""
    c_file = work / f"{name}.c"
    binary = work / name
    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        result = run(["rumur", "--threads", str(threads), "--output", str(c_file), str(source)], log)
        if result.returncode != 0:
            return None, f"rumur failed, see {log_path}", 0.0
        result = run(["cc", "-O2", "-mcx16", "-o", str(binary), str(c_file), "-lpthread"], log)
        if result.returncode != 0:
            return None, f"cc failed, see {log_path}", 0.0
        start = time.monotonic()
        try:
            result = run([str(binary)], log, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return None, f"no result within {TIME_LIMIT} s", float(TIME_LIMIT)
        seconds = time.monotonic() - start
    output = log_path.read_text()
    return result.returncode, output, seconds


def summary(output):
    match = re.search(r"(\d+) states, (\d+) rules fired", output)
    return f"{match.group(1)} states, {match.group(2)} rules" if match else "no state count"


def model_source(work, name):
    """Give the model file to check, written into work for a variant, or a reason it cannot be made."""
    if name not in VARIANTS:
        return MODEL_DIR / f"{name}.m"
    base, edits = VARIANTS[name]
    text = (MODEL_DIR / f"{base}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return f"text to edit in {base}.m found {text.count(old)} times, not once"
        text = text.replace(old, new)
    source = work / f"{name}.m"
    source.write_text(text)
    return source


def models(work, only):
    failures = 0
    for name in [model for model in MODELS if not only or only in model]:
        print(f"model {name}: building and checking", flush=True)
        source = model_source(work, name)
        if isinstance(source, str):
            print(f"model {name}: FAIL, {source}")
            failures += 1
            continue
        code, output, seconds = check_model(source, work, name, MODEL_THREADS)
        if code is None:
            print(f"model {name}: FAIL, {output}")
            failures += 1
        elif code == 0 and "No error found." in output and "State Space Explored" in output:
            print(f"model {name}: pass, {summary(output)}, {seconds:.0f} s")
        else:
            first = re.search(r"^\s*(.*failed.*|.*deadlock.*)$", output, re.MULTILINE)
            reason = first.group(1).strip() if first else f"exit {code}"
            print(f"model {name}: FAIL, {reason}, see {work / name}.log")
            failures += 1
    return failures


def bugs(work, only):
    failures = 0
    for bug in BUGS:
        name = f"{bug['model']}_{bug['name']}"
        if only and only not in name:
            continue
        # run one thread so that the counterexample is the same on every run
        build = (f"rumur --threads 1 --output build/{name}.c model/{bug['model']}.m"
                 f" && cc -O2 -mcx16 -o build/{name} build/{name}.c -lpthread")
        edit = plant.replace_edit([(bug["old"], bug["new"])] + bug.get("also", []))
        if not plant.plant(name, str((work / name).resolve()), f"model/{bug['model']}.m", edit, f"build/{name}",
                           "failed-match", re.escape(bug["expect"]), build, TIME_LIMIT, folders=["model"],
                           prefix="bug"):
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["models", "bugs"])
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--only", help="run the models or bugs whose name contains this text")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    failures = models(args.work, args.only) if args.mode == "models" else bugs(args.work, args.only)
    if failures:
        print(f"{failures} failure(s)")
        return 1
    print("all passed" if args.mode == "models" else "every planted bug caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
