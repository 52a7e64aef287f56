# Generator of the window_poll_clears case

import pathlib

PIECES = 40
SNS = range(17, 24)

out = []
w = out.append
w("# Poll marks in banks 1 to 7 while RX_Next moves of another bearer clear bits in every bank")
w("# Written by tests/gen/window_poll_clears.py, which is the file to edit")
w("set bearer_en 0xffffffff")
w("set tick_div 31")
w("set t_reassembly 60000")
w("set t_status_prohibit 0")
w("budget 1000")
w("")
w("# Bearer 2 holds SNs 1 to 16 without SN 0. Bearer 1 moves RX_Next to 40 and holds SNs")
w("# up to 479 but 40, 80 and 120, which lie in bank 0.")
w("whole 2 1 16")
w("skip 1 0 480 40 80 120")
w("sync")
w("window 1")
w("window 2")
w("")
w("# On lane 0 the missing SNs of bearer 1 arrive 20 duplicates apart in bank 0, so that")
w("# RX_Next moves about every 40 cycles and each move clears bits in all eight banks.")
w("seg 1 40 W 0 100 lane=0")
w("whole 1 256 20 lane=0 step=8")
w("seg 1 80 W 0 100 lane=0")
w("whole 1 256 20 lane=0 step=8")
w("seg 1 120 W 0 100 lane=0")
w("")
w("# On lanes 1 to 3 SNs 17 to 23 of bearer 2 come in pieces of 10 bytes, every other one")
w("# polled. Banks 1 to 7 then queue a poll mark every third write edge, and a clear for")
w("# bearer 1 starts at the edge where the next mark is queued, so that the mark has to wait")
w("# for the clear's write.")
for piece in range(PIECES):
    for sn in SNS:
        kind = "F" if piece == 0 else "M"
        poll = " poll" if piece % 2 == 0 else ""
        w("seg 2 %d %s %d 10%s lane=%d" % (sn, kind, 10 * piece, poll, 1 + sn % 3))
w("sync")
w("window 1")
w("window 2")
w("")
w("# SN 0 moves RX_Next of bearer 2 to 17 past marks of SNs without a poll")
w("whole 2 0 1")
w("sync")
w("window 2")
w("")
w("# SNs 17 to 23 complete one at a time, each answering its polls")
for sn in SNS:
    w("seg 2 %d L %d 10" % (sn, 10 * PIECES))
    w("sync")
w("window 2")

case = pathlib.Path(__file__).resolve().parent.parent / "cases" / "window_poll_clears.case"
case.write_text("\n".join(out) + "\n")
print("wrote %s" % case)
