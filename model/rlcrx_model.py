#!/usr/bin/env python3
# RLC AM receive reference model

import sys

SN_MOD = 4096
AM_WINDOW = 2048
BANKS = 8
INTERVALS = 8
OPEN_END = 0xFFFF

SI_WHOLE, SI_FIRST, SI_LAST, SI_MIDDLE = 0, 1, 2, 3
SI_NAMES = {"W": SI_WHOLE, "F": SI_FIRST, "L": SI_LAST, "M": SI_MIDDLE}

REG_CTRL = 0x008
REG_BEARER_EN = 0x00C
REG_T_REASSEMBLY = 0x010
REG_T_STATUS_PROHIBIT = 0x014
REG_TICK_DIV = 0x018
COUNTERS = {
    "accepted": 0x040,
    "malformed": 0x044,
    "disabled": 0x048,
    "duplicate": 0x04C,
    "window": 0x050,
    "conflict": 0x054,
    "delivered": 0x058,
    "status": 0x05C,
}
SETTINGS = {
    "bearer_en": REG_BEARER_EN,
    "t_reassembly": REG_T_REASSEMBLY,
    "t_status_prohibit": REG_T_STATUS_PROHIBIT,
    "tick_div": REG_TICK_DIV,
}

COST_HEADER = 3
COST_NACK = 2
COST_SO = 4
COST_RANGE = 1


class CaseError(Exception):
    pass


def mod(value):
    return value % SN_MOD


def base_address(bearer, sn, epoch=0):
    return ((bearer << 26) | (sn << 14) | ((epoch & 3) << 12)) & 0x7FFFFFFF


def merge_interval(intervals, start, end):
    # Merge [start, end] into sorted, disjoint, non-adjacent intervals
    result = []
    new_start, new_end = start, end
    placed = False
    for low, high in intervals:
        if high + 1 < new_start:
            result.append((low, high))
        elif new_end + 1 < low:
            if not placed:
                result.append((new_start, new_end))
                placed = True
            result.append((low, high))
        else:
            new_start = min(new_start, low)
            new_end = max(new_end, high)
    if not placed:
        result.append((new_start, new_end))
    result.sort()
    return result


def gaps_of(intervals, last_seen, length):
    # List the missing byte ranges of a partly received SDU
    gaps = []
    position = 0
    for low, high in intervals:
        if low > position:
            gaps.append((position, low - 1))
        position = high + 1
    if last_seen:
        if position <= length - 1:
            gaps.append((position, length - 1))
    else:
        gaps.append((position, OPEN_END))
    return gaps


def descriptor_checks(rsvd, si, so, length):
    return rsvd != 0 or length == 0 or so + length > 65536 or (si in (SI_WHOLE, SI_FIRST) and so != 0)


class Slot:
    def __init__(self, sn):
        self.sn = sn
        self.intervals = []
        self.first = False
        self.last = False
        self.length = 0
        self.base = 0

    def hole(self):
        return len(self.intervals) > 1 or (len(self.intervals) > 0 and self.intervals[0][0] > 0)

    def complete(self):
        return self.first and self.last and self.intervals == [(0, self.length - 1)]


class Timer:
    def __init__(self, ticks, slack):
        self.remaining = ticks
        self.slack = slack
        self.activity = 0
        self.in_burst = False
        self.uncertain = False


class Bearer:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.rx_next = 0
        self.rx_next_highest = 0
        self.rx_highest_status = 0
        self.rx_next_status_trigger = 0
        self.absolute_rx_next = 0
        self.completed = set()
        self.history = []
        self.t_reassembly = None
        self.t_prohibit = None
        self.status_pending = False
        self.polls = set()

    def offset(self, sn):
        return mod(sn - self.rx_next)

    def in_window(self, sn):
        return self.offset(sn) < AM_WINDOW

    def first_missing_from(self, sn):
        while sn in self.completed:
            sn = mod(sn + 1)
        return sn


class Model:
    def __init__(self, intervals=INTERVALS):
        self.intervals = intervals
        self.bearers = [Bearer(b) for b in range(32)]
        self.slots = {}
        self.settings = {"bearer_en": 0, "t_reassembly": 0x10, "t_status_prohibit": 0x8, "tick_div": 0xFF}
        self.budget = 0xFFFF
        self.counts = {name: 0 for name in COUNTERS}
        self.ambiguous = []
        self.deliveries = []
        self.reports = []
        self.ops = []
        self.segment_index = 0
        self.race = None
        self.relaxed = {}
        self.reest_open = None
        self.reest_requests = []
        self.epoch = 0
        self.ul_ready = 1
        self.recent_expiries = []
        self.close_batch()
        self.snapshot = {b.number: (0, 0, set()) for b in self.bearers}

    # configuration and counters
    def setting(self, name, value):
        self.settings[name] = value
        self.ops.append(("cfg", SETTINGS[name], value))

    def count(self, name):
        self.counts[name] += 1

    def count_either(self, names):
        self.ambiguous.append(tuple(names))

    def counter_ranges(self):
        ranges = {}
        for name in COUNTERS:
            low = self.counts[name]
            high = low + sum(1 for group in self.ambiguous if name in group)
            ranges[name] = (low, high)
        return ranges

    # timers
    def timers_running(self):
        for bearer in self.bearers:
            if bearer.t_reassembly is not None or bearer.t_prohibit is not None:
                return True
        return False

    def batch_cycles(self):
        # Estimate the cycles of the segments since the last quiet point
        batch = self.batch
        return max(batch["total"] * 0.5, 2 * max(batch["bank"]), max(batch["lane"]))

    def note_activity(self, cycles, bank=None, lane=None):
        # Count traffic between waits, which the timers see but the model does not.
        before = self.batch_cycles()
        if bank is not None:
            self.batch["total"] += 1
            self.batch["bank"][bank] += 1
            self.batch["lane"][lane] += 1
        added = cycles + self.batch_cycles() - before
        tick_cycles = self.settings["tick_div"] + 1
        for bearer in self.bearers:
            for timer in (bearer.t_reassembly, bearer.t_prohibit):
                if timer is not None:
                    timer.activity += added
            for timer in self.observable_timers(bearer, False):
                ticks = int((timer.activity + tick_cycles - 1) // tick_cycles)
                if timer.remaining - timer.slack <= ticks:
                    raise CaseError("bearer %d: a timer may expire during traffic, add a wait" % bearer.number)

    def close_batch(self):
        self.batch = {"total": 0, "bank": [0] * BANKS, "lane": [0] * 4}
        for bearer in getattr(self, "bearers", []):
            if bearer.t_reassembly is not None:
                bearer.t_reassembly.in_burst = False

    def observable_timers(self, bearer, reporting):
        # A t-StatusProhibit expiry shows only when a report waits for it or one is asked for
        timers = []
        if bearer.t_reassembly is not None:
            timers.append(bearer.t_reassembly)
        if bearer.t_prohibit is not None and (reporting or bearer.status_pending):
            timers.append(bearer.t_prohibit)
        return timers

    def check_boundary(self, reporting=False):
        for bearer in self.bearers:
            for timer in self.observable_timers(bearer, reporting):
                if timer.remaining <= timer.slack:
                    raise CaseError("bearer %d: timer too close to expiry at an event" % bearer.number)
        for bearer_number, since, slack in self.recent_expiries:
            if since < slack:
                raise CaseError("bearer %d: timer expired too close to an event" % bearer_number)

    def advance(self, ticks):
        self.check_race()
        self.ops.append(("wait", ticks))
        for _ in range(ticks):
            self.recent_expiries = [(b, s + 1, sl) for b, s, sl in self.recent_expiries]
            for bearer in self.bearers:
                prohibit = bearer.t_prohibit
                reassembly = bearer.t_reassembly
                if prohibit is not None:
                    prohibit.remaining -= 1
                if reassembly is not None:
                    reassembly.remaining -= 1
                expired_p = prohibit is not None and prohibit.remaining <= 0
                expired_r = reassembly is not None and reassembly.remaining <= 0
                if expired_p and expired_r:
                    raise CaseError("bearer %d: both timers expire on one tick" % bearer.number)
                if expired_r and reassembly.uncertain:
                    raise CaseError("bearer %d: t-Reassembly started inside a burst that moved RX_Next_Highest, "
                                    "so its trigger depends on timing" % bearer.number)
                if expired_r:
                    bearer.t_reassembly = None
                    self.recent_expiries.append((bearer.number, 0, reassembly.slack))
                    self.reassembly_expiry(bearer, reassembly.slack + 1)
                if expired_p:
                    bearer.t_prohibit = None
                    self.recent_expiries.append((bearer.number, 0, prohibit.slack))
                    if bearer.status_pending:
                        bearer.status_pending = False
                        self.send_status(bearer, prohibit.slack + 1, timed=True)
        for bearer in self.bearers:
            for timer in (bearer.t_reassembly, bearer.t_prohibit):
                if timer is not None:
                    timer.activity = 0
        self.close_batch()
        self.take_snapshot()

    def take_snapshot(self):
        self.snapshot = {b.number: (b.rx_next, b.rx_highest_status, set(b.completed)) for b in self.bearers}

    # window state
    def advance_rx_next(self, bearer, new):
        old = bearer.rx_next
        step = mod(new - old)
        sn = old
        for _ in range(step):
            bearer.completed.discard(sn)
            bearer.history.append(bearer.absolute_rx_next + mod(sn - old))
            sn = mod(sn + 1)
        bearer.absolute_rx_next += step
        bearer.rx_next = new
        bearer.history = [a for a in bearer.history if bearer.absolute_rx_next < (a & ~511) + 2048]

    def maybe_stale_bit(self, bearer, sn):
        return any(mod(a) == sn for a in bearer.history)

    def hole(self, bearer, sn):
        slot = self.slots.get((sn % BANKS, (bearer.number << 3) | ((sn >> 3) & 7)))
        return slot is not None and slot.sn == sn and slot.hole()

    def reassembly_expiry(self, bearer, slack):
        bearer.rx_highest_status = bearer.first_missing_from(bearer.rx_next_status_trigger)
        rnh = bearer.offset(bearer.rx_next_highest)
        rhs = bearer.offset(bearer.rx_highest_status)
        if rnh > rhs + 1 or (rnh == rhs + 1 and self.hole(bearer, bearer.rx_highest_status)):
            bearer.t_reassembly = Timer(self.settings["t_reassembly"], slack)
            bearer.rx_next_status_trigger = bearer.rx_next_highest
        self.check_polls(bearer)
        self.trigger_status(bearer, slack, timed=True)

    def reassembly_rules(self, bearer):
        # Apply the t-Reassembly stop and start rules after a placement
        trigger = bearer.offset(bearer.rx_next_status_trigger)
        rnh = bearer.offset(bearer.rx_next_highest)
        if bearer.t_reassembly is not None:
            outside = trigger >= AM_WINDOW and trigger != AM_WINDOW
            if trigger == 0 or (trigger == 1 and not self.hole(bearer, bearer.rx_next)) or outside:
                bearer.t_reassembly = None
        if bearer.t_reassembly is None:
            if rnh > 1 or (rnh == 1 and self.hole(bearer, bearer.rx_next)):
                bearer.t_reassembly = Timer(self.settings["t_reassembly"], 2)
                bearer.t_reassembly.in_burst = True
                bearer.rx_next_status_trigger = bearer.rx_next_highest

    def check_polls(self, bearer):
        # Release delayed polls, one report for all of them
        released = False
        for sn in sorted(bearer.polls):
            if bearer.offset(sn) < bearer.offset(bearer.rx_highest_status) or not bearer.in_window(sn):
                bearer.polls.discard(sn)
                released = True
        return released

    # STATUS reports
    def trigger_status(self, bearer, slack, timed=False):
        if bearer.t_prohibit is not None:
            bearer.status_pending = True
            return
        self.send_status(bearer, slack, timed)

    def entries(self, bearer):
        result = []
        run_start, run_length = None, 0
        sn = bearer.rx_next
        while sn != bearer.rx_highest_status:
            if sn in bearer.completed:
                missing, gaps = False, None
            else:
                missing = True
                slot = self.slots.get((sn % BANKS, (bearer.number << 3) | ((sn >> 3) & 7)))
                gaps = None
                if slot is not None and slot.sn == sn and slot.intervals:
                    gaps = gaps_of(slot.intervals, slot.last, slot.length)
            if missing and gaps is None:
                if run_start is None:
                    run_start, run_length = sn, 0
                run_length += 1
                if run_length == 255:
                    result.append((run_start, None, None, 255))
                    run_start = None
            else:
                if run_start is not None:
                    result.append((run_start, None, None, run_length))
                    run_start = None
                if gaps is not None:
                    for start, end in gaps:
                        result.append((sn, start, end, None))
            sn = mod(sn + 1)
        if run_start is not None:
            result.append((run_start, None, None, run_length))
        return result

    def build_report(self, bearer):
        entries = self.entries(bearer)
        used = COST_HEADER
        kept = []
        ack = bearer.rx_highest_status
        for index, (sn, start, end, count) in enumerate(entries):
            cost = COST_NACK + (COST_SO if start is not None else 0) + (COST_RANGE if count and count > 1 else 0)
            # A cut inside the gaps of one SN leaves ACK_SN at that SN.
            if used + cost > self.budget:
                ack = sn
                break
            used += cost
            kept.append((sn, start, end, count))
        beats = []
        for index, (sn, start, end, count) in enumerate(kept):
            beat = sn
            if index + 1 < len(kept):
                beat |= 1 << 12
            if start is not None:
                beat |= (1 << 13) | (start << 15) | (end << 31)
            if count and count > 1:
                beat |= (1 << 14) | (count << 47)
            beats.append(beat)
        header = bearer.number | (ack << 5) | ((1 if kept else 0) << 17) | (len(kept) << 18)
        beats.append(header)
        return beats, kept, ack

    def missing_in(self, bearer, upto):
        missing = set()
        sn = bearer.rx_next
        while sn != upto:
            if sn not in bearer.completed:
                missing.add(sn)
            sn = mod(sn + 1)
        return missing

    def send_status(self, bearer, slack, timed=False):
        beats, kept, ack = self.build_report(bearer)
        self.count("status")
        relaxed = self.relaxed.pop(bearer.number, None)
        if relaxed is not None:
            start, low, completed = self.snapshot[bearer.number]
            allowed = set()
            for k in range(AM_WINDOW):
                if mod(start + k) not in completed:
                    allowed.add(mod(start + k))
            self.reports.append(("relaxed", {"bearer": bearer.number, "ack_low": low, "allowed": allowed,
                                             "start": start, "op": relaxed["op"]}))
        else:
            self.reports.append(("exact", bearer.number, beats))
            if not timed:
                self.race = "STATUS report of bearer %d" % bearer.number
        if self.settings["t_status_prohibit"] > 0:
            bearer.t_prohibit = Timer(self.settings["t_status_prohibit"], slack)

    def check_race(self):
        self.race = None

    # segments
    def segment(self, lane, bearer_number, sn, si, so, length, poll=0, address=None, rsvd=0):
        if self.race is not None:
            raise CaseError("segment follows a %s without a sync" % self.race)
        self.check_boundary(reporting=bool(poll))
        if address is None:
            address = (base_address(bearer_number, sn, self.epoch) + so) & 0x7FFFFFFF
        if lane is None:
            lane = sn % 4
        index = self.segment_index
        self.segment_index += 1
        self.ops.append(("seg", index, lane, bearer_number, sn, si, so, length, poll, address, rsvd))
        self.note_activity(0, sn % BANKS, lane)
        if self.reest_open is not None and bearer_number == self.reest_open:
            raise CaseError("segment of bearer %d during its re-establishment" % bearer_number)

        malformed = descriptor_checks(rsvd, si, so, length)
        disabled = not (self.settings["bearer_en"] >> bearer_number) & 1
        if malformed and disabled:
            self.count_either(("malformed", "disabled"))
            return
        if malformed:
            self.count("malformed")
            return
        if disabled:
            self.count("disabled")
            return
        self.count("accepted")
        bearer = self.bearers[bearer_number]

        if not bearer.in_window(sn):
            if self.maybe_stale_bit(bearer, sn):
                self.count_either(("window", "duplicate"))
            else:
                self.count("window")
            if poll:
                self.trigger_status(bearer, 2)
            return
        if sn in bearer.completed:
            self.count("duplicate")
            if poll:
                self.trigger_status(bearer, 2)
            return

        bank = sn % BANKS
        key = (bank, (bearer_number << 3) | ((sn >> 3) & 7))
        slot = self.slots.get(key)
        delivery = None
        if si == SI_WHOLE:
            if slot is not None and slot.sn == sn:
                del self.slots[key]
            delivery = (bearer_number, sn, length, address)
        else:
            if slot is not None and slot.sn != sn:
                self.drop_conflict(bearer, sn, poll)
                return
            fresh = slot is None
            if fresh:
                slot = Slot(sn)
            merged = merge_interval(slot.intervals, so, so + length - 1)
            if len(merged) > self.intervals:
                self.drop_conflict(bearer, sn, poll)
                return

            # Treat a segment that adds no byte as discarded, which answers its poll at once.
            if not fresh and merged == slot.intervals and not (si == SI_LAST and not slot.last):
                if poll:
                    self.trigger_status(bearer, 2)
                return
            slot.intervals = merged
            if so == 0:
                slot.first = True
                slot.base = address
            if si == SI_LAST:
                slot.last = True
                slot.length = so + length
            if fresh:
                self.slots[key] = slot
            if slot.complete():
                del self.slots[key]
                delivery = (bearer_number, sn, slot.length, slot.base)

        self.place(bearer, sn, poll, delivery, index)

    def place(self, bearer, sn, poll, delivery=None, index=None):
        if bearer.offset(sn) >= bearer.offset(bearer.rx_next_highest):
            bearer.rx_next_highest = mod(sn + 1)
            if bearer.t_reassembly is not None and bearer.t_reassembly.in_burst:
                bearer.t_reassembly.uncertain = True
        if delivery is not None:
            self.count("delivered")
            self.deliveries.append(delivery + (index,))
            bearer.completed.add(sn)
            if sn == bearer.rx_highest_status:
                bearer.rx_highest_status = bearer.first_missing_from(mod(sn + 1))
            if sn == bearer.rx_next:
                self.advance_rx_next(bearer, bearer.first_missing_from(mod(sn + 1)))
            if bearer.offset(bearer.rx_highest_status) > AM_WINDOW:
                raise CaseError("model fault: RX_Highest_Status below RX_Next")
        if poll:
            bearer.polls.add(sn)
        self.reassembly_rules(bearer)
        if self.check_polls(bearer):
            self.trigger_status(bearer, 2)

    def drop_conflict(self, bearer, sn, poll):
        # Treat the dropped segment as placed, because only its slot refused it and the peer sends it again
        self.count("conflict")
        self.place(bearer, sn, poll)

    # commands
    def sync(self, final=False):
        self.check_race()
        if not final:
            self.note_activity(24)
        self.close_batch()
        self.ops.append(("sync", len(self.reports)))
        for number in self.relaxed:
            raise CaseError("relaxed request of bearer %d sent no report" % number)
        for report in self.reports:
            if report[0] == "relaxed" and "required" not in report[1]:
                info = report[1]
                bearer = self.bearers[info["bearer"]]
                info["ack_high"] = bearer.rx_highest_status
                span = mod(info["ack_high"] - info["start"])
                info["allowed"] = {sn for sn in info["allowed"] if mod(sn - info["start"]) < span}
                required = set()
                sn = info["start"]
                while sn != info["ack_low"]:
                    if sn not in bearer.completed and bearer.in_window(sn):
                        required.add(sn)
                    sn = mod(sn + 1)
                info["required"] = required
        self.take_snapshot()

    def status_request(self, bearer_number, relaxed=False):
        self.check_boundary(reporting=True)
        self.note_activity(16)
        index = len([op for op in self.ops if op[0] == "status"])
        self.ops.append(("status", index, bearer_number))
        bearer = self.bearers[bearer_number]
        # Answer a request written during a re-establishment after the sweep
        if self.reest_open is not None:
            if relaxed:
                raise CaseError("relaxed request during a re-establishment")
            self.reest_requests.append(bearer_number)
            return
        if relaxed:
            if bearer.t_prohibit is not None:
                raise CaseError("relaxed request while t-StatusProhibit runs")
            self.relaxed[bearer_number] = {"op": index}
        self.trigger_status(bearer, 2)
        if relaxed:
            self.race = None

    def reest(self, bearer_number):
        self.check_race()
        self.ops.append(("reest", bearer_number))
        self.reest_open = bearer_number

    def reest_wait(self):
        bearer_number = self.reest_open
        self.reest_open = None
        self.ops.append(("reestwait",))
        bearer = self.bearers[bearer_number]
        bearer.reset()
        for key in [k for k in self.slots if k[1] >> 3 == bearer_number]:
            del self.slots[key]
        for number in self.reest_requests:
            self.trigger_status(self.bearers[number], 2)
        self.reest_requests = []

    def window(self, bearer_number):
        self.check_race()
        self.check_boundary()
        bearer = self.bearers[bearer_number]
        self.ops.append(("window", bearer_number, bearer.rx_next, bearer.rx_next_highest))

    def set_budget(self, value):
        self.budget = value
        self.ops.append(("budget", value))

    def set_ul_ready(self, value):
        self.ul_ready = value
        self.ops.append(("ulready", value))


def parse_number(text):
    return int(text, 0)


def run_case(lines, intervals=INTERVALS):
    model = Model(intervals)
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        command, args = words[0], words[1:]
        options = {}
        plain = []
        for word in args:
            if "=" in word:
                key, value = word.split("=", 1)
                options[key] = value
            else:
                plain.append(word)
        try:
            if command == "set":
                model.setting(plain[0], parse_number(plain[1]))
            elif command == "budget":
                model.set_budget(parse_number(plain[0]))
            elif command == "epoch":
                model.epoch = parse_number(plain[0])
            elif command == "seg":
                bearer, sn = parse_number(plain[0]), parse_number(plain[1])
                si = SI_NAMES[plain[2]]
                so, length = parse_number(plain[3]), parse_number(plain[4])
                poll = 1 if "poll" in plain[5:] else 0
                address = parse_number(options["addr"]) if "addr" in options else None
                lane = parse_number(options["lane"]) if "lane" in options else None
                rsvd = parse_number(options.get("rsvd", "0"))
                model.segment(lane, bearer, sn, si, so, length, poll, address, rsvd)
            elif command == "whole":
                bearer, first, count = (parse_number(x) for x in plain[:3])
                length = parse_number(plain[3]) if len(plain) > 3 else 100
                lane = parse_number(options["lane"]) if "lane" in options else None
                step = parse_number(options.get("step", "1"))
                for k in range(count):
                    model.segment(lane, bearer, mod(first + k * step), SI_WHOLE, 0, length)
            elif command == "interleave":
                # Whole SDUs FIRST, FIRST+STEP, ... of several bearers in turn
                first, count, step = (parse_number(x) for x in plain[:3])
                for k in range(count):
                    for bearer in plain[3:]:
                        model.segment(None, parse_number(bearer), mod(first + k * step), SI_WHOLE, 0, 100)
            elif command == "split":
                bearer, first, count, pieces = (parse_number(x) for x in plain[:4])
                size = parse_number(plain[4]) if len(plain) > 4 else 60
                for k in range(count):
                    sn = mod(first + k)
                    for piece in range(pieces):
                        si = SI_FIRST if piece == 0 else (SI_LAST if piece == pieces - 1 else SI_MIDDLE)
                        model.segment(None, bearer, sn, si, piece * size, size)
            elif command == "skip":
                # Send whole SDUs FIRST..FIRST+COUNT-1 except those listed
                bearer, first, count = (parse_number(x) for x in plain[:3])
                missing = {mod(parse_number(x)) for x in plain[3:]}
                for k in range(count):
                    sn = mod(first + k)
                    if sn not in missing:
                        model.segment(None, bearer, sn, SI_WHOLE, 0, 100)
            elif command == "sync":
                model.sync()
            elif command == "wait":
                model.check_race()
                model.advance(parse_number(plain[0]))
            elif command == "status":
                model.status_request(parse_number(plain[0]), relaxed="relaxed" in plain[1:])
            elif command == "ulready":
                model.set_ul_ready(parse_number(plain[0]))
            elif command == "reest":
                model.reest(parse_number(plain[0]))
            elif command == "reestwait":
                model.reest_wait()
            elif command == "window":
                model.window(parse_number(plain[0]))
            else:
                raise CaseError("unknown command %s" % command)
        except CaseError as error:
            raise CaseError("line %d: %s" % (number, error))
        except (IndexError, KeyError, ValueError) as error:
            raise CaseError("line %d: cannot read '%s' (%s)" % (number, line, error))
    if model.relaxed:
        raise CaseError("relaxed request sent no report")
    model.sync(final=True)
    return model


def write_expected(model, command, out):
    out.write("# made by: %s\n" % command)
    for op in model.ops:
        kind = op[0]
        if kind == "cfg":
            out.write("cfg %03x %08x\n" % (op[1], op[2]))
        elif kind == "seg":
            index, lane, bearer, sn, si, so, length, poll, address, rsvd = op[1:]
            out.write("seg %d %d %d %d %d %d %d %d %08x %04x\n"
                      % (index, lane, bearer, sn, si, so, length, poll, address, rsvd))
        elif kind == "wait":
            out.write("wait %d\n" % op[1])
        elif kind == "status":
            out.write("status %d %d\n" % (op[1], op[2]))
        elif kind == "window":
            out.write("window %d %d %d\n" % op[1:])
        elif kind == "sync":
            out.write("sync %d\n" % op[1])
        elif kind == "budget":
            out.write("budget %d\n" % op[1])
        elif kind == "ulready":
            out.write("ulready %d\n" % op[1])
        elif kind == "reest":
            out.write("reest %d\n" % op[1])
        else:
            out.write("%s\n" % kind)
    for bearer, sn, length, address, index in model.deliveries:
        out.write("dlv %d %d %d %08x %d\n" % (bearer, sn, length, address, index))
    for report in model.reports:
        if report[0] == "exact":
            _, bearer, beats = report
            out.write("pdu %d %d %s\n" % (bearer, len(beats), " ".join("%016x" % b for b in beats)))
        else:
            info = report[1]
            allowed = sorted(info["allowed"])
            required = sorted(info.get("required", set()))
            out.write("rpdu %d %d %d %d %d %s %d %s\n" % (
                info["bearer"], info["op"], info["ack_low"], info.get("ack_high", info["ack_low"]),
                len(allowed), " ".join(str(s) for s in allowed),
                len(required), " ".join(str(s) for s in required)))
    for name, (low, high) in model.counter_ranges().items():
        out.write("cnt %03x %d %d\n" % (COUNTERS[name], low, high))
    dropped = model.counts["duplicate"] + model.counts["window"] + model.counts["conflict"]
    dropped += sum(1 for group in model.ambiguous if set(group) <= {"duplicate", "window", "conflict"})
    out.write("drops %d\n" % dropped)
    out.write("end\n")


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: rlcrx_model.py CASE\n")
        return 2
    with open(argv[1]) as handle:
        lines = handle.readlines()
    try:
        model = run_case(lines)
    except CaseError as error:
        sys.stderr.write("%s: %s\n" % (argv[1], error))
        return 1
    write_expected(model, "python3 model/rlcrx_model.py %s" % argv[1], sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
