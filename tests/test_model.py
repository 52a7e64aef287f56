# Reference model tests

import io
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rlcrx_model as model  # noqa: E402

HEADER = ["set bearer_en 0xffffffff", "set tick_div 127", "set t_reassembly 8", "set t_status_prohibit 4",
          "budget 1000"]


def run(lines, intervals=model.INTERVALS):
    return model.run_case(HEADER + lines, intervals)


def reports(m, bearer=None):
    return [r[2] for r in m.reports if r[0] == "exact" and (bearer is None or r[1] == bearer)]


def header_fields(beat):
    return {"bearer": beat & 31, "ack": (beat >> 5) & 4095, "e1": (beat >> 17) & 1, "count": (beat >> 18) & 1023}


def nack_fields(beat):
    return {"sn": beat & 4095, "e1": (beat >> 12) & 1, "e2": (beat >> 13) & 1, "e3": (beat >> 14) & 1,
            "so_start": (beat >> 15) & 0xFFFF, "so_end": (beat >> 31) & 0xFFFF, "range": (beat >> 47) & 0xFF}


def window(m, bearer):
    b = m.bearers[bearer]
    return b.rx_next, b.rx_next_highest, b.rx_highest_status


def delivered(m, bearer):
    return sorted(d[1] for d in m.deliveries if d[0] == bearer)


# interval merge
def test_merge_coalesces_adjacent_and_overlapping():
    assert model.merge_interval([], 0, 9) == [(0, 9)]
    assert model.merge_interval([(0, 9)], 10, 19) == [(0, 19)]
    assert model.merge_interval([(0, 9), (20, 29)], 10, 19) == [(0, 29)]
    assert model.merge_interval([(0, 9), (30, 39)], 20, 24) == [(0, 9), (20, 24), (30, 39)]
    assert model.merge_interval([(5, 9)], 0, 100) == [(0, 100)]
    assert model.merge_interval([(0, 9), (20, 29)], 12, 15) == [(0, 9), (12, 15), (20, 29)]


def test_gaps_with_open_and_closed_end():
    assert model.gaps_of([(0, 99)], False, 0) == [(100, 0xFFFF)]
    assert model.gaps_of([(0, 9), (20, 29), (40, 49)], True, 50) == [(10, 19), (30, 39)]
    assert model.gaps_of([(100, 199)], True, 200) == [(0, 99)]


def test_descriptor_checks():
    assert model.descriptor_checks(1, 0, 0, 10)
    assert model.descriptor_checks(0, 0, 0, 0)
    assert model.descriptor_checks(0, 3, 65000, 537)
    assert not model.descriptor_checks(0, 3, 65000, 536)
    assert model.descriptor_checks(0, 0, 5, 10)
    assert model.descriptor_checks(0, 1, 5, 10)
    assert not model.descriptor_checks(0, 2, 5, 10)


# window and scans (DR-1)
def test_completion_order_does_not_matter():
    ordered = run(["whole 1 0 96"])
    shuffled_lines = ["seg 1 %d W 0 100" % sn for sn in list(range(95, -1, -2)) + list(range(94, -1, -2))]
    shuffled = run(shuffled_lines)
    assert window(ordered, 1)[:2] == window(shuffled, 1)[:2] == (96, 96)


def test_scan_crosses_a_full_block():
    m = run(["set t_reassembly 60", "whole 4 1 600", "sync", "seg 4 0 W 0 100"])
    assert window(m, 4) == (601, 601, 601)


# RX_Next = RX_Highest_Status = 511
def test_last_sn_of_a_block_moves_both_variables():
    m = run(["whole 2 0 511", "sync"])
    assert window(m, 2) == (511, 511, 511)
    m = run(["whole 2 0 512", "sync", "status 2", "sync"])
    assert window(m, 2) == (512, 512, 512)
    header = header_fields(reports(m, 2)[-1][-1])
    assert header["ack"] == 512 and header["count"] == 0


def test_held_report_keeps_received_sns_out():
    case = (ROOT / "tests/cases/window_highest.case").read_text().splitlines()
    m = model.run_case(case)
    relaxed = [r[1] for r in m.reports if r[0] == "relaxed"]
    assert len(relaxed) == 1
    assert relaxed[0]["allowed"] == {512, 700, 1100, 1300}
    assert relaxed[0]["required"] == {1100, 1300}
    assert relaxed[0]["ack_low"] == relaxed[0]["ack_high"] == 1601


# old retransmission and window edges
def test_old_retransmission_leaves_rx_next_highest():
    m = run(["whole 3 0 1000", "sync", "seg 3 990 W 0 100", "sync"])
    assert window(m, 3)[:2] == (1000, 1000)
    assert m.counter_ranges()["window"] == (0, 1) and m.counter_ranges()["duplicate"] == (0, 1)
    m = run(["whole 3 0 1000", "sync", "seg 3 990 W 0 100", "sync", "whole 3 1001 1", "sync", "whole 3 1002 4",
             "sync", "wait 16"])
    beats = reports(m, 3)[0]
    assert nack_fields(beats[0])["sn"] == 1000
    assert header_fields(beats[-1])["ack"] == 1006


def test_window_edges_and_wrap():
    m = run(["set t_reassembly 200", "whole 1 0 2000", "sync", "seg 1 4047 W 0 100", "seg 1 4048 W 0 100"])
    assert window(m, 1)[:2] == (2000, 4048)
    assert m.counts["window"] == 1
    m = run(["set t_reassembly 200", "whole 1 0 4100", "sync", "whole 1 5 1"])
    assert window(m, 1)[:2] == (4, 6)
    assert delivered(m, 1).count(5) == 2


# DR-2
def test_completion_at_rx_highest_status_moves_it():
    m = model.run_case((ROOT / "tests/cases/status_reassembly.case").read_text().splitlines())
    acks = [header_fields(r[-1])["ack"] for r in reports(m, 6)]
    assert acks == [12, 16, 16]


# DR-3 and re-establishment
def test_reestablishment_clears_the_bearer():
    m = model.run_case((ROOT / "tests/cases/reest_partial.case").read_text().splitlines())
    assert delivered(m, 20) == [0, 5, 9, 9, 64]
    assert m.counts["conflict"] == 0 and m.counts["duplicate"] == 0


def test_new_sn_after_reestablishment_is_delivered():
    m = model.run_case((ROOT / "tests/cases/reest_fifo.case").read_text().splitlines())
    sn2 = [d for d in m.deliveries if d[0] == 3 and d[1] == 2]
    assert len(sn2) == 2 and sn2[0][3] != sn2[1][3]
    assert window(m, 3)[:2] == (3, 3)


def test_segment_during_reestablishment_is_refused():
    with pytest.raises(model.CaseError):
        run(["reest 3", "whole 3 0 1", "reestwait"])


def test_request_during_reestablishment_is_answered_after_the_sweep():
    lines = ["whole 3 1 1", "sync", "whole 3 2 3", "sync", "wait 12", "sync", "wait 6", "reest 3", "status 3"]
    m = run(lines)
    assert [header_fields(r[-1])["ack"] for r in reports(m, 3)] == [5]
    m = run(lines + ["reestwait"])
    beats = reports(m, 3)[-1]
    assert len(reports(m, 3)) == 2 and beats == [3]
    assert header_fields(beats[-1]) == {"bearer": 3, "ack": 0, "e1": 0, "count": 0}
    m = model.run_case((ROOT / "tests/cases/reest_request.case").read_text().splitlines())
    assert [header_fields(r[-1])["ack"] for r in reports(m, 3)] == [5, 5, 0]
    with pytest.raises(model.CaseError):
        run(["reest 3", "status 3 relaxed", "reestwait"])


# DR-4 and slot conflicts
def test_whole_sdus_pass_a_held_slot():
    m = run(["set t_reassembly 200", "whole 13 100 1", "seg 13 0 F 0 50", "sync", "seg 13 64 F 0 50",
             "whole 13 128 1", "whole 13 0 1", "seg 13 384 F 0 40", "seg 13 384 L 40 40"])
    assert m.counts["conflict"] == 1
    assert delivered(m, 13) == [0, 100, 128, 384]


def test_ninth_interval_is_dropped():
    lines = ["seg 12 2 F 0 10"] + ["seg 12 2 M %d 10" % (20 * k) for k in range(1, 9)]
    m = run(lines)
    assert m.counts["conflict"] == 1
    m = run(lines, intervals=4)
    assert m.counts["conflict"] == 5


def test_dropped_segment_counts_as_placed():
    m = run(["set t_reassembly 200", "seg 28 0 F 0 10", "sync", "seg 28 64 F 0 10 poll"])
    assert m.counts["conflict"] == 1
    assert window(m, 28) == (0, 65, 0)
    assert m.bearers[28].t_reassembly is not None and m.bearers[28].polls == {64}
    lines = ["seg 12 2 F 0 10"] + ["seg 12 2 M %d 10" % (20 * k) for k in range(1, 8)] + ["seg 12 2 M 160 10 poll"]
    m = run(lines)
    assert m.counts["conflict"] == 1 and m.bearers[12].polls == {2} and not reports(m, 12)
    m = model.run_case((ROOT / "tests/cases/segments_conflict_start.case").read_text().splitlines())
    assert [header_fields(r[-1])["ack"] for r in reports(m, 28)] == [65, 65, 65]
    assert [header_fields(r[-1])["ack"] for r in reports(m, 29)] == [65]
    beats = reports(m, 28)[0]
    assert [(nack_fields(b)["sn"], nack_fields(b)["so_start"], nack_fields(b)["so_end"]) for b in beats[:1]] == \
        [(0, 10, 0xFFFF)]
    assert (nack_fields(beats[1])["sn"], nack_fields(beats[1])["range"]) == (1, 64)


def test_duplicates_and_overlaps():
    m = model.run_case((ROOT / "tests/cases/segments_overlap.case").read_text().splitlines())
    lengths = {d[1]: d[2] for d in m.deliveries}
    assert lengths[0] == 200 and lengths[2] == 180 and lengths[4] == 400
    assert m.counts["duplicate"] == 2
    assert m.counts["conflict"] == 1


def test_malformed_and_disabled():
    m = model.run_case((ROOT / "tests/cases/segments_checks.case").read_text().splitlines())
    ranges = m.counter_ranges()
    assert ranges["malformed"] == (8, 9) and ranges["disabled"] == (2, 3)
    assert delivered(m, 14) == [0, 1] and delivered(m, 15) == [0, 1]


# DR-5 and in-order segments
def test_hole_at_rx_next_starts_t_reassembly():
    m = run(["whole 7 0 7", "seg 7 7 F 0 100", "seg 7 7 L 200 100"])
    assert m.bearers[7].t_reassembly is not None
    m = run(["split 25 0 4 3 100", "seg 25 4 F 0 100", "seg 25 4 M 100 100"])
    assert m.bearers[25].t_reassembly is None


def test_in_order_segments_never_start_t_reassembly():
    lines = []
    for sn in range(40):
        for bearer in range(8):
            lines += ["seg %d %d F 0 100" % (bearer, sn), "seg %d %d M 100 100" % (bearer, sn),
                      "seg %d %d L 200 100" % (bearer, sn)]
    m = run(lines)
    assert all(b.t_reassembly is None for b in m.bearers)
    assert all(window(m, b)[:2] == (40, 40) for b in range(8))


def test_rx_next_moving_into_a_hole_keeps_the_timer():
    m = model.run_case((ROOT / "tests/cases/status_hole.case").read_text().splitlines())
    first = {r[1]: r[2] for r in reversed(m.reports) if r[0] == "exact"}
    beat = nack_fields(first[8][0])
    assert (beat["sn"], beat["so_start"], beat["so_end"]) == (9, 100, 199)
    assert header_fields(first[9][-1])["count"] == 0


# DR-6
@pytest.mark.parametrize("budget, nacks, ack", [(40, 18, 64), (122, 59, 187), (123, 60, 200), (124, 60, 200)])
def test_budget_cut(budget, nacks, ack):
    missing = " ".join(str(s) for s in range(13, 190, 3))
    m = run(["whole 5 0 10", "sync", "whole 5 11 1", "sync", "skip 5 12 188 " + missing, "sync", "wait 12",
             "wait 14", "budget %d" % budget, "status 5"])
    beats = reports(m, 5)[-1]
    header = header_fields(beats[-1])
    assert header["count"] == nacks == len(beats) - 1
    assert header["ack"] == ack
    assert 3 + 2 * nacks <= budget
    assert all(nack_fields(b)["e1"] == 1 for b in beats[:-2]) and nack_fields(beats[-2])["e1"] == 0


def test_cut_inside_the_gaps_of_one_sn():
    m = run(["whole 11 1 1", "sync", "seg 11 0 F 0 10", "seg 11 0 M 20 10", "seg 11 0 L 40 10", "sync", "wait 12",
             "wait 14", "budget 10", "status 11"])
    beats = reports(m, 11)[-1]
    assert [(nack_fields(b)["sn"], nack_fields(b)["so_start"], nack_fields(b)["so_end"]) for b in beats[:-1]] == \
        [(0, 10, 19)]
    assert header_fields(beats[-1])["ack"] == 0

    m = model.run_case((ROOT / "tests/cases/status_cut.case").read_text().splitlines())
    cut = [[(nack_fields(b)["so_start"], nack_fields(b)["so_end"]) for b in r[:-1]] for r in reports(m, 3)]
    acks = [header_fields(r[-1])["ack"] for r in reports(m, 3)]
    assert cut[1:] == [[(0, 19), (30, 49)], [(0, 19)], [(0, 19), (30, 49), (60, 0xFFFF)]]
    assert acks[1:] == [0, 0, 2]


def test_ranges_split_at_255():
    m = model.run_case((ROOT / "tests/cases/status_ranges.case").read_text().splitlines())
    beats = reports(m, 11)[-1]
    first, second = nack_fields(beats[0]), nack_fields(beats[1])
    assert (first["sn"], first["e3"], first["range"]) == (10, 1, 255)
    assert (second["sn"], second["range"]) == (265, 40)


def test_gaps_above_2047_in_every_position():
    m = model.run_case((ROOT / "tests/cases/segments_gaps.case").read_text().splitlines())
    beats = reports(m, 22)[-1]
    gaps = {}
    for beat in beats[:-1]:
        fields = nack_fields(beat)
        if fields["e2"]:
            gaps.setdefault(fields["sn"], []).append((fields["so_start"], fields["so_end"]))
    assert gaps[2048] == [(0, 8199), (8300, 8999), (9100, 9999), (10100, 10999), (11100, 11999), (12100, 12949),
                          (13120, 13999), (14100, 15399), (15600, 0xFFFF)]
    assert gaps[2056] == [(0, 99), (200, 299), (400, 499), (600, 32999), (33100, 0xFFFF)]
    assert header_fields(beats[-1])["ack"] == 2057


# bank 0 flood and block clearing
def test_flood_and_next_lap():
    m = model.run_case((ROOT / "tests/cases/bank0_flood.case").read_text().splitlines())
    lap = [d for d in m.deliveries if d[0] == 1 and d[1] % 8 == 0 and d[1] < 512]
    assert len(lap) == 2 * 64 - 1
    relaxed = [r[1] for r in m.reports if r[0] == "relaxed"][0]
    assert relaxed["allowed"] == {8, 16, 24, 520, 1032, 1040}
    assert window(m, 0)[:2] == (1536, 1536)


# polls and timers
def test_delayed_poll_joins_the_expiry_report():
    m = model.run_case((ROOT / "tests/cases/status_poll.case").read_text().splitlines())
    acks = [header_fields(r[-1])["ack"] for r in reports(m, 10)]
    assert acks == [20, 25, 25]


def test_poll_on_a_discarded_segment_triggers_at_once():
    m = run(["set t_reassembly 200", "whole 4 10 1", "sync", "seg 4 10 W 0 100 poll"])
    assert len(reports(m, 4)) == 1 and not m.bearers[4].polls
    m = run(["set t_reassembly 200", "whole 4 10 1", "seg 4 12 F 0 100", "sync", "seg 4 12 M 20 30 poll"])
    assert len(reports(m, 4)) == 1 and not m.bearers[4].polls
    m = model.run_case((ROOT / "tests/cases/status_discard.case").read_text().splitlines())
    assert [header_fields(r[-1]) for r in reports(m, 4)] == [{"bearer": 4, "ack": 0, "e1": 0, "count": 0}] * 2


def test_new_last_mark_is_placed_and_a_held_one_is_discarded():
    m = run(["set t_reassembly 200", "seg 7 5 F 0 100", "seg 7 5 M 200 100", "seg 7 5 L 250 50", "sync",
             "seg 7 5 M 100 100"])
    assert [(d[1], d[2]) for d in m.deliveries] == [(5, 300)]
    m = run(["set t_reassembly 200", "seg 7 13 F 0 100", "seg 7 13 L 200 100", "sync", "seg 7 13 L 250 50 poll"])
    assert len(reports(m, 7)) == 1 and not m.bearers[7].polls
    m = model.run_case((ROOT / "tests/cases/segments_last_mark.case").read_text().splitlines())
    assert delivered(m, 9) == [5, 13] and [header_fields(r[-1])["ack"] for r in reports(m, 9)] == [0]
    m = model.run_case((ROOT / "tests/cases/segments_covered.case").read_text().splitlines())
    assert delivered(m, 9) == [0] and [header_fields(r[-1])["ack"] for r in reports(m, 9)] == [0]


def test_discarded_segment_starts_no_timer():
    lines = ["whole 5 1 1", "sync", "seg 5 2 F 0 50", "whole 5 3 1", "sync", "wait 12", "wait 12"]
    m = run(lines)
    assert m.bearers[5].t_reassembly is None
    m = run(lines + ["whole 5 1 1", "seg 5 2 M 10 20"])
    assert m.bearers[5].t_reassembly is None
    m = run(lines + ["seg 5 2 M 40 20"])
    assert m.bearers[5].t_reassembly is not None
    m = model.run_case((ROOT / "tests/cases/status_repeat.case").read_text().splitlines())
    assert [header_fields(r[-1])["ack"] for r in reports(m, 5)] == [2, 4]
    assert [header_fields(r[-1])["ack"] for r in reports(m, 6)] == [2, 4]


def test_every_deferred_poll_is_kept():
    m = model.run_case((ROOT / "tests/cases/status_deferred.case").read_text().splitlines())
    for bearer in range(1, 7):
        assert [header_fields(r[-1])["ack"] for r in reports(m, bearer)] == [5]
    assert [header_fields(r[-1])["ack"] for r in reports(m, 8)] == [7, 12, 17]
    m = model.run_case((ROOT / "tests/cases/status_poll_many.case").read_text().splitlines())
    for k in range(8):
        assert [header_fields(r[-1])["ack"] for r in reports(m, 4 * k + 3)] == [k + 5]
    m = model.run_case((ROOT / "tests/cases/status_poll_between.case").read_text().splitlines())
    assert [header_fields(r[-1])["ack"] for r in reports(m, 9)] == [7, 12, 21]


def test_timer_started_inside_a_burst_is_refused():
    with pytest.raises(model.CaseError):
        run(["whole 6 0 10", "whole 6 11 3", "sync", "wait 12"])
    run(["whole 6 0 10", "whole 6 11 1", "sync", "whole 6 12 2", "sync", "wait 12"])


def test_ambiguous_timing_is_refused():
    with pytest.raises(model.CaseError):
        run(["whole 6 0 10", "whole 6 11 1", "sync", "wait 8", "status 6"])
    with pytest.raises(model.CaseError):
        run(["whole 6 0 10", "whole 6 11 1", "sync", "wait 7", "whole 6 10 1"])


# expected files
@pytest.mark.parametrize("case", sorted(p.stem for p in (ROOT / "tests/cases").glob("*.case")))
def test_expected_files_are_current(case):
    result = subprocess.run([sys.executable, "model/rlcrx_model.py", "tests/cases/%s.case" % case], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    assert result.stdout == (ROOT / "tests/cases" / (case + ".exp")).read_text()
