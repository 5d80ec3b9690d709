#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# variants.py : sizes and faulty variants of the protocol models
# -----------------------------------------------------------------------------
"""Write a variant of a Murphi model, or tell what its run must show.

usage: variants.py list
       variants.py expect NAME
       variants.py write NAME SOURCE_DIR OUTPUT

A size variant must pass. A fault variant must fail with its message, so a
model that stops finding a known fault is noticed.
"""

import sys
from pathlib import Path

PASS = "No error found"

REPLAY_COMPARE_HELPERS = """\
function youngest_other(var now : bank_t; e : entry_index_t) : entry_count_t;
var found : entry_count_t;
begin
  found := TRACKER_DEPTH;
  for f : entry_index_t do
    if f != e & live(now, f) & now.entry[f].line = now.entry[e].line then
      found := f;
    endif;
  endfor;
  return found;
end;

rule "clock"
"""

# -----------------------------------------------------------------------------
# Variants: name -> (base, expected message, [(old text, new text)])
# The base is a model file or another variant.
# -----------------------------------------------------------------------------

COVERAGE = """invariant "directory covers every copy"
"""
SINGLE_WRITER = """invariant "single writer"
"""
ONE_ACTIVE = """invariant "one active entry per line"
"""

def drop_invariant(header: str) -> tuple:
    """Turn an invariant into a never-failing one, so a deeper check fires."""
    return (header, header + "  true |\n")


VARIANTS = {
    # Sizes
    "messages": ("messages", PASS, []),
    "messages_two_lines": (
        "messages", PASS,
        [("  HOST_COUNT    : 3;\n  LINE_COUNT    : 1;", "  HOST_COUNT    : 2;\n  LINE_COUNT    : 2;")]),
    "pipeline": ("pipeline", PASS, []),

    # Message model faults
    "host_skips_conflict_order": (
        "messages", "directory covers every copy",
        [("    !(host[h].phase = HOST_DONE & host[h].line = snoop_channel[h].msg[0].line)\n  ==>",
          "    true\n  ==>")]),
    "host_skips_conflict_order_unchecked": (
        "host_skips_conflict_order", "BISnpData or BISnpCur to a shared copy",
        [drop_invariant(COVERAGE), drop_invariant(SINGLE_WRITER)]),
    "completion_carries_wrong_data": (
        "messages", "every copy holds the latest value",
        [("        assert memory[l] = latest[l] \"memory stale at release of a read\";\n"
          "        host[requester].data := memory[l];\n",
          "        assert memory[l] = latest[l] \"memory stale at release of a read\";\n"
          "        host[requester].data := (memory[l] + 1) % VALUE_COUNT;\n")]),
    "victim_sends_nothing": (
        "messages_two_lines", "directory covers every copy",
        [("  chain[victim_line].entry[0].unsent  := way[w].sharers;\n"
          "  chain[victim_line].entry[0].pending := way[w].sharers;",
          "  chain[victim_line].entry[0].unsent  := mask_none();\n"
          "  chain[victim_line].entry[0].pending := mask_none();")]),
    "owned_read_skips_sharers": (
        "messages", "single writer",
        [("      targets := mask_without(way[hit_way].sharers, requester);\n"
          "      way[hit_way].state   := DIR_M;",
          "      if owned(way[hit_way].state) then\n"
          "        targets := mask_without(way[hit_way].sharers, requester);\n"
          "      endif;\n"
          "      way[hit_way].state   := DIR_M;"),
         drop_invariant(COVERAGE)]),
    "shared_read_skips_owner": (
        "messages", "memory stale at release of a read",
        [("        targets := mask_without(way[hit_way].sharers, requester);\n"
          "        opcode  := BISNP_DATA;",
          "        opcode  := BISNP_DATA;"),
         drop_invariant(COVERAGE)]),
    "release_before_birsp": (
        "messages", "directory covers every copy",
        [("    mask_empty(chain[l].entry[0].unsent) & mask_empty(chain[l].entry[0].pending)\n",
          "    mask_empty(chain[l].entry[0].unsent)\n")]),
    "write_back_lost": (
        "messages", "memory is current unless a host owns the line",
        [("  ==>\n  begin\n    memory[l] := host[h].copy[l].value;\n    drop_copy(h, l);",
          "  ==>\n  begin\n    drop_copy(h, l);")]),
    "current_read_snoops_sharers": (
        "messages", "BISnpData or BISnpCur to a shared copy",
        [("      if owned(way[hit_way].state) then\n"
          "        targets := mask_without(way[hit_way].sharers, requester);\n"
          "        opcode  := BISNP_CUR;",
          "      if true then\n"
          "        targets := mask_without(way[hit_way].sharers, requester);\n"
          "        opcode  := BISNP_CUR;")]),
    "bisnp_sent_twice": (
        "messages", "BIRsp that no entry waits for",
        [("    chain[l].entry[0].unsent[h] := false;\n", "")]),
    "shared_read_writes_o": (
        "messages", "state O is never written",
        [("      way[hit_way].state := DIR_S;",
          "      if owned(way[hit_way].state) then way[hit_way].state := DIR_O; endif;")]),
    "current_read_skips_owner": (
        "messages", "memory stale at release of a current read",
        [("        targets := mask_without(way[hit_way].sharers, requester);\n"
          "        opcode  := BISNP_CUR;",
          "        opcode  := BISNP_CUR;")]),
    "clean_evict_leaves_empty_way": (
        "messages_two_lines", "valid way without sharers",
        [("      way[hit_way].sharers[requester] := false;\n"
          "      if mask_empty(way[hit_way].sharers) then\n"
          "        clear_way(hit_way);\n"
          "      endif;\n",
          "      way[hit_way].sharers[requester] := false;\n"),
         drop_invariant(COVERAGE)]),
    "victim_ignores_live_line": (
        "messages_two_lines", "victim line has a live entry",
        [("    if !line_live(way[w].line) then\n", "    if true then\n")]),
    "chain_too_short": (
        "messages_two_lines", "line chain overflow",
        [("  CHAIN_DEPTH   : HOST_COUNT + 1;", "  CHAIN_DEPTH   : HOST_COUNT;")]),
    "bisnp_without_credit": (
        "messages_two_lines", "BISnp channel overflow",
        [("    chain[l].entry[0].unsent[h] & snoop_credits[h] > 0\n",
          "    chain[l].entry[0].unsent[h]\n")]),
    "host_keeps_bisnp_credit": (
        "messages", "BISnp credits are conserved",
        [("    snoop_credits[h] := snoop_credits[h] + 1;\n", "")]),
    "slice_keeps_birsp_credit": (
        "messages", "BIRsp credits are conserved",
        [("    host[h].rsp_credits := host[h].rsp_credits + 1;\n", "")]),
    "birsp_ignored": (
        "messages", "liveness",
        [("    chain[l].entry[0].pending[h] := false;\n", "")]),
    "retire_wakes_nobody": (
        "messages", "liveness",
        [("  if chain[l].count > 0 then\n    chain[l].entry[0].woken := true;\n  endif;\n", ""),
         ("      chain[other].entry[0].woken := true;\n", "")]),

    # Pipeline model faults
    "no_way_handover": (
        "pipeline", "victim line has a live entry",
        [("          inherit_way(now, written, f, now.entry[f].predecessor);\n", ""),
         ("            inherit_way(now, written, e, youngest);\n", "")]),
    "no_way_handover_unchecked": (
        "no_way_handover", "BISnp sent before an earlier request for its line left",
        [("          error \"victim line has a live entry\";\n", "")]),
    "no_way_handover_order_unchecked": (
        "no_way_handover_unchecked", "one active entry per line",
        [("      error \"BISnp sent before an earlier request for its line left\";\n", "")]),
    "replay_compares_line": (
        "pipeline", "a parked entry has a live predecessor or its wake flag",
        [('rule "clock"\n', REPLAY_COMPARE_HELPERS),
         ("      if !now.last_lookup & free_count >= REPLAY_FREE then\n"
          "        e := now.replay_entry;\n",
          "      if !now.last_lookup & free_count >= REPLAY_FREE &\n"
          "         youngest_other(now, now.replay_entry) < TRACKER_DEPTH then\n"
          "        e := now.replay_entry;\n"
          "        bank.entry[e].wake        := false;\n"
          "        bank.entry[e].predecessor := youngest_other(now, e);\n"
          "        bank.replay_valid         := false;\n"
          "        undefine bank.replay_entry;\n"
          "      elsif !now.last_lookup & free_count >= REPLAY_FREE then\n"
          "        e := now.replay_entry;\n")]),
    "no_line_match": (
        "pipeline", "request released ahead of an earlier one for its line",
        [("          if live(now, f) & now.entry[f].line = now.queue[0].line then\n",
          "          if false then\n"),
         drop_invariant(ONE_ACTIVE),
         ("      error \"BISnp sent before an earlier request for its line left\";\n", "")]),
    "new_request_needs_none": (
        "pipeline", "issue without a free entry",
        [("  NEW_FREE      : 3;", "  NEW_FREE      : 0;")]),
    "no_same_set_stall": (
        "pipeline", "lookup read a stale set",
        [("!now.last_lookup & free_count >= REPLAY_FREE", "free_count >= REPLAY_FREE"),
         ("!now.last_lookup & free_count >= NEW_FREE", "free_count >= NEW_FREE")]),
    "tracker_without_victim_room": (
        "pipeline", "no free entry for a victim",
        [("  TRACKER_DEPTH : 5;", "  TRACKER_DEPTH : 1;"),
         ("  NEW_FREE      : 3;", "  NEW_FREE      : 1;"),
         ("  REPLAY_FREE   : 2;", "  REPLAY_FREE   : 1;")]),
    "waiter_misses_wake": (
        "pipeline", "a set waiter will be woken",
        [("        bank.entry[e].wake  := retiring_any;", "        bank.entry[e].wake  := false;")]),
    "park_misses_wake": (
        "pipeline", "entry parked behind a retired entry",
        [("            bank.entry[e].wake := true;\n            inherit_way(now, written, e, youngest);\n",
          "            bank.entry[e].predecessor := youngest;\n")]),
    "release_slot_never_freed": (
        "pipeline", "liveness",
        [("rule \"top frees a release slot\"\n  outside.top_releases > 0\n",
          "rule \"top frees a release slot\"\n  false\n")]),
    "top_keeps_release_credit": (
        "pipeline", "release credits are conserved",
        [("  bank.rel_credits     := bank.rel_credits + 1;\n", "")]),
    "top_keeps_message_credit": (
        "pipeline", "message credits are conserved",
        [("  bank.snp_credits     := bank.snp_credits + 1;\n", "")]),
}

def variant_text(name: str, source_dir: str):
    """Source of a variant, with the edits of its bases applied first."""
    base, _, edits = VARIANTS[name]
    if base in VARIANTS and base != name:
        text = variant_text(base, source_dir)
    else:
        text = (Path(source_dir) / f"{base}.m").read_text()
    if text is None:
        return None
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            print(f"variants.py: {name}: text to replace found {count} times", file=sys.stderr)
            return None
        text = text.replace(old, new)
    return text


def main() -> int:
    arguments = sys.argv[1:]
    if arguments == ["list"]:
        print(" ".join(VARIANTS))
        return 0
    if len(arguments) == 2 and arguments[0] == "expect" and arguments[1] in VARIANTS:
        print(VARIANTS[arguments[1]][1])
        return 0
    if len(arguments) != 4 or arguments[0] != "write" or arguments[1] not in VARIANTS:
        print(__doc__, file=sys.stderr)
        return 2

    name, source_dir, output = arguments[1:]
    text = variant_text(name, source_dir)
    if text is None:
        return 1
    Path(output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
