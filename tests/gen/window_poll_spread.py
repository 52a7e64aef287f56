# Generator of the window_poll_spread case

import pathlib

bearers = [3, 8, 13, 17, 22, 26, 29, 31]
span = 384


def poll_offset(i):
    return 3 if i < 4 else 1


losses = {}
for i, b in enumerate(bearers):
    first = 97 + 29 * i
    second = first + 38 + 5 * i
    if first % 4 == poll_offset(i):
        first += 1
    if second % 4 == poll_offset(i):
        second += 1
    losses[b] = [0, first, second]

out = []
w = out.append
w("# Polls on every fourth SN of eight bearers with losses, and RX_Next moves of 100 SNs and more")
w("# Written by tests/gen/window_poll_spread.py, which is the file to edit")
w("set bearer_en 0xffffffff")
w("set tick_div 31")
w("set t_reassembly 60000")
w("set t_status_prohibit 1")
w("budget 1000")
w("")
w("# SNs 0 to %d of bearers 3 to 31, with SN 0 and two more of each lost. Bearers 3 to 17" % (span - 1))
w("# poll on SNs 3, 7, 11 and on, bearers 22 to 31 on SNs 1, 5, 9 and on. The polls of four")
w("# bearers on one SN come on four lanes in one cycle, while in-order SNs of bearer 1 move")
w("# its RX_Next, and each move clears bits in every bank.")
for g in range(span // 4):
    base = 4 * g
    w("interleave %d 4 1 1" % base)
    for half in (bearers[:4], bearers[4:]):
        offset = poll_offset(bearers.index(half[0]))
        plain = [base + k for k in range(4) if k != offset]
        if not any(sn in losses[b] for b in half for sn in plain):
            runs = []
            for sn in plain:
                if runs and runs[-1][-1] + 1 == sn:
                    runs[-1].append(sn)
                else:
                    runs.append([sn])
            for run in runs:
                w("interleave %d %d 1 %s" % (run[0], len(run), " ".join(map(str, half))))
        else:
            for sn in plain:
                for b in half:
                    if sn not in losses[b]:
                        w("seg %d %d W 0 100" % (b, sn))
    for i, b in enumerate(bearers):
        w("seg %d %d W 0 100 poll lane=%d" % (b, base + poll_offset(i), i % 4))
w("sync")
for b in [1] + bearers:
    w("window %d" % b)
w("")
w("# The second losses arrive, which moves no RX_Next")
for b in bearers:
    w("whole %d %d 1" % (b, losses[b][2]))
w("sync")
w("")
w("# SN 0 moves RX_Next of each bearer to its first loss, past 24 to 75 polls")
for b in bearers:
    w("whole %d 0 1" % b)
    w("sync")
    w("window %d" % b)
w("wait 4")
w("")
w("# The first losses move RX_Next to %d, past the second losses" % span)
for b in bearers:
    w("whole %d %d 1" % (b, losses[b][1]))
    w("sync")
for b in bearers:
    w("window %d" % b)
w("wait 4")
w("status %d" % bearers[0])
w("sync")
case = pathlib.Path(__file__).resolve().parent.parent / "cases" / "window_poll_spread.case"
case.write_text("\n".join(out) + "\n")
print("wrote %s" % case)
