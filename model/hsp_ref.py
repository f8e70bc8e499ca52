#!/usr/bin/env python3

import argparse
import itertools
import os
import sys

# bank, set and tag

def line_bank(line):
    value = 0
    for i in range(23):
        value ^= (line >> (2 * i)) & 3
    return value


def line_set(line):
    bits = line >> 2
    value = 0
    for i in range(7):
        value ^= (bits >> (6 * i)) & 63
    value ^= (bits >> 42) & 3
    return value


def line_tag(line):
    return line >> 8


def line_build(tag, set_index, bank):
    line = tag << 8
    line |= (set_index ^ line_set(line)) << 2
    line |= bank ^ line_bank(line)
    assert line_bank(line) == bank and line_set(line) == set_index and line_tag(line) == tag
    return line


# packets and codes

FETCH, STAGE, CONFIG, RESERVED = 0, 1, 2, 3
READ_LIMIT, READ_OPCODE, DRAIN_CYCLES = 0x00, 0x01, 0x02
SNP_DATA, SNP_INV, SNP_CUR = 1, 2, 3
RSP_IHITI, RSP_SHITSE, RSP_IHITSE = 0x4, 0x1, 0x5

OP_END, OP_BEGIN, OP_SCHED, OP_SNOOP, OP_DATA_PLAN = 0x00, 0x01, 0x02, 0x03, 0x04
OP_LINE_READY, OP_REQ_CREDITS, OP_RSP_CREDITS = 0x05, 0x06, 0x07
OP_EXP_SNOOP, OP_EXP_LINE, OP_EXP_READS, OP_EXP_NO_READ_BEFORE, OP_EXP_BEFORE = 0x10, 0x11, 0x12, 0x13, 0x14
OP_CASE_END = 0x1F


def fetch_packet(slot, line):
    return (FETCH << 62) | (slot << 46) | line


def stage_packet(line):
    return (STAGE << 62) | line


def config_packet(register, value):
    return (CONFIG << 62) | (register << 48) | (value & 0xFFFFFFFF)


def snoop_word(opcode, line, uqid):
    return (uqid << 49) | (line << 3) | opcode


# fixed latencies of the specification, in edges
COMMIT = 6            # port register to tag commit, lookups and snoops
RSP_OUT = 3           # commit to response launch
ARRIVE = 5            # data header to fill-arriving flag in the bank
REPORT_TO_GRANT = 4   # commit of a ready report to the earliest grant
GRANT_TO_COMMIT = 5
GRANT_TO_OUT = 8
RETRY = 6             # refused lookup back at the tag commit
SET_SPACING = 4       # same-set ops at the tag port
HOLD_REPLAY = 4       # fill commit to the first replay of a held snoop

# internal choices that the specification leaves open (fill write delay, read issue delay,
# output queue depth, victim way); every case runs under each, and the bench accepts the union
VARIANTS = list(itertools.product((6, 9, 13), (3, 6), (10, 14), ("low", "high")))


class Way:
    def __init__(self):
        self.state = "I"
        self.line = None
        self.slot = None
        self.arriving = False
        self.reported = False
        self.version = 0
        self.poison = False
        self.fill_commit = -100


# timed stimulus of one directed case, with the host's data plans and line_ready levels
class Case:

    def __init__(self, number, title, latency=60, req_cap=32, rsp_cap=32, line_ready=1, reset_length=8, drain=16):
        self.number = number
        self.title = title
        self.latency = latency
        self.req_cap = req_cap
        self.rsp_cap = rsp_cap
        self.line_ready = line_ready
        self.reset_length = reset_length
        self.sched = []        # (time, packet, note)
        self.snoops = []       # (time, opcode, line, uqid)
        self.plans = {}        # (line, index) -> (time, poison, strict)
        self.ready_changes = []
        self.req_changes = []
        self.rsp_changes = []
        self.no_read_before = {}
        self.order = []        # (first uqid, second uqid) the model must confirm
        self.end = 0
        self.next_uqid = 64 * number
        self.queued = set()
        self.sched_at(1, config_packet(DRAIN_CYCLES, drain))

    def sched_at(self, time, packet):
        self.sched.append((time, packet))

    def fetch(self, time, slot, line):
        self.sched_at(time, fetch_packet(slot, line))

    def stage(self, time, line):
        self.sched_at(time, stage_packet(line))

    def snoop(self, time, opcode, line, queued=False):
        uqid = self.next_uqid
        self.next_uqid += 1
        self.snoops.append((time, opcode, line, uqid))
        if queued:
            self.queued.add(uqid)
        return uqid

    def plan(self, line, index, time, poison=False, strict=True):
        self.plans[(line, index)] = (time, poison, strict)

    def ready(self, time, level):
        self.ready_changes.append((time, level))

    def req_credits(self, time, cap):
        self.req_changes.append((time, cap))

    def rsp_credits(self, time, cap):
        self.rsp_changes.append((time, cap))


# one run of a case under one set of internal choices
class Model:

    def __init__(self, case, variant):
        self.case = case
        self.fill_delay, self.read_delay, self.fifo_depth, self.victim = variant
        self.ways = {}
        self.held = {b: [] for b in range(4)}           # bank -> [uqid]
        self.tag_ops = {b: [] for b in range(4)}        # bank -> [(commit, kind, args)]
        self.bank_busy = {b: set() for b in range(4)}
        self.set_last = {}
        self.read_queue = []                             # (ready time, bank, set, way)
        self.reads = {}                                  # line -> count issued
        self.outstanding = {}                            # cqid -> (line, issue, bank, set, way)
        self.data_pending = set()
        self.snoop_info = {uqid: (opcode, line, time) for time, opcode, line, uqid in case.snoops}
        self.responses = {}                              # uqid -> (time, code)
        self.version = {}
        self.inv_answers = {}                            # line -> [response times]
        self.ready_bits = {}                             # slot -> (time set, bank, set, way)
        self.releases = []                               # (commit, slot, bank, set, way, grant)
        self.fifo = []                                   # (time at port, slot, line, version, poison)
        self.fifo_reserved = 0
        self.delivered = {}                              # slot -> (time, line, version, poison)
        self.slot_line = {}
        self.limit = 256
        self.drain = 256
        self.block_credits = 0
        self.host_given = 0
        self.req_cap = case.req_cap
        self.line_ready = case.line_ready
        self.sched_at = {}
        for time, packet in case.sched:
            self.sched_at.setdefault(time, []).append(packet)
        self.snoops_at = {}
        for time, opcode, line, uqid in case.snoops:
            self.snoops_at.setdefault(time, []).append(uqid)
        self.data_at = {}
        self.fills_at = {}
        self.arrivals_at = {}
        self.touched = set()

    # helpers

    def way(self, bank, set_index, way):
        self.touched.add((bank, set_index, way))
        return self.ways.setdefault((bank, set_index, way), Way())

    def find(self, line):
        bank, set_index = line_bank(line), line_set(line)
        for way in range(4):
            entry = self.way(bank, set_index, way)
            if entry.state != "I" and entry.line == line:
                return way
        return None

    def held_for(self, bank, line):
        return [u for u in self.held[bank] if self.snoop_info[u][1] == line]

    def line_version(self, line, drive_edge):
        return sum(1 for s in self.inv_answers.get(line, []) if s + 1 <= drive_edge)

    def schedule_tag(self, bank, nominal, kind, args, set_index):
        commit = max(nominal, self.set_last.get((bank, set_index), -100) + SET_SPACING)
        while commit in self.bank_busy[bank]:
            commit += 1
        self.bank_busy[bank].add(commit)
        self.set_last[(bank, set_index)] = commit
        self.tag_ops[bank].append((commit, kind, args))

    def request_read(self, bank, set_index, way, commit):
        self.read_queue.append((commit + self.read_delay, bank, set_index, way))

    def respond(self, uqid, code, commit):
        time = commit + RSP_OUT
        self.responses[uqid] = (time, code)
        opcode, line = self.snoop_info[uqid][0], self.snoop_info[uqid][1]
        if opcode == SNP_INV:
            self.inv_answers.setdefault(line, []).append(time)

    # tag port

    def lookup(self, commit, packet):
        kind = packet >> 62
        line = packet & ((1 << 46) - 1)
        slot = (packet >> 46) & 0x7F
        bank, set_index = line_bank(line), line_set(line)
        found = self.find(line)
        if found is not None:
            entry = self.way(bank, set_index, found)
            if kind == FETCH:
                if entry.slot is not None and entry.slot != slot:
                    self.schedule_tag(bank, commit + RETRY, "lookup", packet, set_index)
                else:
                    entry.slot = slot
            return
        victim = None
        for way in range(4):
            if self.way(bank, set_index, way).state == "I":
                victim = way
                break
        if victim is None:
            candidates = [w for w in range(4)
                          if self.way(bank, set_index, w).state == "F"
                          and self.way(bank, set_index, w).slot is None
                          and not self.held_for(bank, self.way(bank, set_index, w).line)]
            if candidates:
                victim = candidates[0] if self.victim == "low" else candidates[-1]
        if victim is None:
            if kind == FETCH:
                self.schedule_tag(bank, commit + RETRY, "lookup", packet, set_index)
            return
        entry = self.way(bank, set_index, victim)
        entry.state = "P"
        entry.line = line
        entry.slot = slot if kind == FETCH else None
        entry.arriving = False
        entry.reported = False
        self.request_read(bank, set_index, victim, commit)

    def snoop(self, commit, uqid, replay):
        opcode, line = self.snoop_info[uqid][0], self.snoop_info[uqid][1]
        bank, set_index = line_bank(line), line_set(line)
        if replay:
            self.held[bank].remove(uqid)
        elif self.held_for(bank, line):
            self.held[bank].append(uqid)
            found = self.find(line)
            # the line was written while older snoops wait to replay, so this one replays behind them
            if found is not None and self.way(bank, set_index, found).state == "F":
                self.schedule_tag(bank, commit + HOLD_REPLAY, "replay", uqid, set_index)
            return
        found = self.find(line)
        if found is None:
            self.respond(uqid, RSP_IHITI, commit)
            return
        entry = self.way(bank, set_index, found)
        if entry.state == "P":
            if entry.arriving:
                self.held[bank].append(uqid)
            else:
                self.respond(uqid, RSP_IHITI, commit)
            return
        if opcode != SNP_INV:
            self.respond(uqid, RSP_SHITSE, commit)
            return
        self.respond(uqid, RSP_IHITSE, commit)
        entry.reported = False
        if entry.slot is not None:
            entry.state = "P"
            entry.arriving = False
            self.request_read(bank, set_index, found, commit)
        else:
            entry.state = "I"
            entry.line = None

    # one edge

    def step(self, t):
        case = self.case
        for time, level in case.ready_changes:
            if time == t:
                self.line_ready = level
        for time, cap in case.req_changes:
            if time == t:
                self.req_cap = cap

        # port inputs registered at t
        for packet in self.sched_at.get(t, ()):
            kind = packet >> 62
            if kind in (FETCH, STAGE):
                line = packet & ((1 << 46) - 1)
                if kind == FETCH:
                    self.slot_line[(packet >> 46) & 0x7F] = line
                self.schedule_tag(line_bank(line), t + COMMIT, "lookup", packet, line_set(line))
            elif kind == CONFIG:
                register, value = (packet >> 48) & 0xFF, packet & 0xFFFFFFFF
                if register == READ_LIMIT:
                    self.limit = min(max(value, 1), 256)
                elif register == DRAIN_CYCLES:
                    self.drain = value & 0xFFFF
        for uqid in self.snoops_at.get(t, ()):
            line = self.snoop_info[uqid][1]
            self.schedule_tag(line_bank(line), t + COMMIT, "snoop", uqid, line_set(line))
        for cqid in self.data_at.get(t, ()):
            self.data_pending.discard(cqid)
            line, issue, bank, set_index, way = self.outstanding.pop(cqid)
            index = self.read_index[cqid]
            plan = case.plans.get((line, index))
            poison = plan[1] if plan else False
            version = self.line_version(line, t - 1)
            self.arrivals_at.setdefault(t + ARRIVE, []).append((bank, set_index, way))
            commit = t + self.fill_delay
            while any(f[0] == bank for f in self.fills_at.get(commit, ())):
                commit += 1
            self.fills_at.setdefault(commit, []).append((bank, set_index, way, version, poison, line))

        # fill-arriving marks, then commits, fill before tag op before release
        for bank in range(4):
            for fbank, set_index, way, version, poison, line in self.fills_at.get(t, ()):
                if fbank == bank:
                    entry = self.way(bank, set_index, way)
                    entry.state = "F"
                    entry.version = version
                    entry.poison = poison
                    entry.arriving = False
                    entry.fill_commit = t
                    for i, uqid in enumerate(self.held_for(bank, line)):
                        self.schedule_tag(bank, t + HOLD_REPLAY + i, "replay", uqid, set_index)
            for commit, kind, args in list(self.tag_ops[bank]):
                if commit == t:
                    self.tag_ops[bank].remove((commit, kind, args))
                    if kind == "lookup":
                        self.lookup(t, args)
                    else:
                        self.snoop(t, args, kind == "replay")
            for release in list(self.releases):
                commit, slot, rbank, set_index, way, grant = release
                if commit == t and rbank == bank:
                    self.releases.remove(release)
                    entry = self.way(bank, set_index, way)
                    clean = (entry.state == "F" and entry.slot == slot and not self.held_for(bank, entry.line)
                             and entry.fill_commit not in (grant + 4, grant + 5))
                    if clean:
                        self.fifo.append((grant + GRANT_TO_OUT, slot, entry.line, entry.version, entry.poison))
                        entry.state = "I"
                        entry.line = None
                        entry.slot = None
                        entry.reported = False
                    else:
                        self.fifo_reserved -= 1
            for abank, set_index, way in self.arrivals_at.get(t, ()):
                if abank == bank:
                    self.way(bank, set_index, way).arriving = True

        # ready reports at the end of the commit cycle
        for bank, set_index, way in list(self.touched):
            entry = self.ways[(bank, set_index, way)]
            if entry.state == "F" and entry.slot is not None and not entry.reported and not self.held_for(bank, entry.line):
                entry.reported = True
                self.ready_bits[entry.slot] = (t + REPORT_TO_GRANT, bank, set_index, way)

        # one grant a cycle, oldest first, with a free output entry
        if self.fifo_reserved < self.fifo_depth:
            ready = sorted((v[0], slot) for slot, v in self.ready_bits.items() if v[0] <= t)
            if ready:
                slot = ready[0][1]
                _, bank, set_index, way = self.ready_bits.pop(slot)
                self.fifo_reserved += 1
                self.releases.append((t + GRANT_TO_COMMIT, slot, bank, set_index, way, t))

        # east port
        if self.fifo and self.fifo[0][0] <= t and self.line_ready:
            _, slot, line, version, poison = self.fifo.pop(0)
            self.fifo_reserved -= 1
            self.delivered[slot] = (t, line, version, poison)

        # read issue
        self.issue_reads(t)

    def issue_reads(self, t):
        if self.host_given < self.req_cap:
            self.host_given += 1
            self.block_credits += 1
        if not self.read_queue or t < self.drain:
            return
        ready, bank, set_index, way = self.read_queue[0]
        if ready > t or self.block_credits == 0 or len(self.outstanding) >= self.limit:
            return
        self.read_queue.pop(0)
        self.block_credits -= 1
        self.host_given -= 1
        line = self.way(bank, set_index, way).line
        index = self.reads.get(line, 0)
        self.reads[line] = index + 1
        cqid = next(c for c in range(256) if c not in self.outstanding and c not in self.data_pending)
        self.data_pending.add(cqid)
        self.outstanding[cqid] = (line, t, bank, set_index, way)
        self.read_index[cqid] = index
        self.pending_answers.append((cqid, line, index, t))

    # data registered at edge t + 1, one a cycle, never while the host's snoop to the line is open
    def host(self, t):
        open_lines = {self.snoop_info[u][1] for u in self.snoop_info
                      if self.snoop_info[u][2] <= t and (u not in self.responses or self.responses[u][0] + 1 > t)}
        chosen = None
        for entry in sorted(self.pending_answers, key=lambda e: self.planned(e)[0]):
            cqid, line, index, issue = entry
            time, strict = self.planned(entry)
            if time > t + 1 or line in open_lines:
                if strict and time == t + 1:
                    raise SystemExit(f"case {self.case.number}: planned data of {line:x} blocked at {time}")
                continue
            if strict and time < t + 1:
                raise SystemExit(f"case {self.case.number}: read of {line:x} issued at {issue}, after its plan {time}")
            chosen = entry
            break
        if chosen:
            self.pending_answers.remove(chosen)
            self.data_at.setdefault(t + 1, []).append(chosen[0])

    def planned(self, entry):
        cqid, line, index, issue = entry
        plan = self.case.plans.get((line, index))
        if plan:
            return plan[0], plan[2]
        return issue + self.case.latency, False

    def run(self):
        self.read_index = {}
        self.pending_answers = []
        limit = self.case.end + 2000
        for t in range(1, limit):
            self.touched = set()
            self.host(t)
            self.step(t)
            if t > self.case.end and self.quiet():
                break
        else:
            raise SystemExit(f"case {self.case.number}: model did not finish")
        return self

    def quiet(self):
        if self.read_queue or self.releases or self.fifo:
            return False
        busy = any(e.state == "P" or (e.state == "F" and e.slot is not None) for e in self.ways.values())
        return not busy and not self.fifo and not self.releases and not self.pending_answers and not self.outstanding \
            and all(u in self.responses for u in self.snoop_info) and not any(self.tag_ops.values())


def expectations(case):
    snoops, lines, order = {}, {}, {}
    referenced = {packet & ((1 << 46) - 1) for _, packet in case.sched if packet >> 62 in (FETCH, STAGE)}
    reads = {}
    for variant in getattr(case, "variants", VARIANTS):
        model = Model(case, variant).run()
        for uqid, (time, code) in model.responses.items():
            snoops.setdefault(uqid, set()).add(code)
        for slot, (time, line, version, poison) in model.delivered.items():
            versions, poisons = lines.setdefault(slot, (set(), set()))
            versions.add(version)
            poisons.add(int(poison))
        for line in referenced | set(model.reads):
            low, high = reads.get(line, (99, 0))
            count = model.reads.get(line, 0)
            reads[line] = (min(low, count), max(high, count))
        for first, second in case.order:
            ok = model.responses[first][0] < model.responses[second][0]
            order[(first, second)] = order.get((first, second), True) and ok
        missing = set(u for _, _, _, u in case.snoops) - set(model.responses)
        if missing:
            raise SystemExit(f"case {case.number}: snoops {sorted(missing)} never answered")
        if set(model.slot_line) - set(model.delivered):
            raise SystemExit(f"case {case.number}: slots {sorted(set(model.slot_line) - set(model.delivered))} never delivered")
    for uqid in getattr(case, "ambiguous", ()):
        snoops[uqid] = {RSP_IHITI, RSP_SHITSE}
    for pair, ok in order.items():
        if not ok:
            raise SystemExit(f"case {case.number}: order {pair} does not hold in every variant")
    return snoops, lines, reads


# directed cases

def lines_in_set(bank, set_index, count, base):
    return [line_build(base + 97 * i, set_index, bank) for i in range(count)]


def line_at(bank, index, base=0x2000):
    return line_build(base + 31 * index, (5 * index + 3 * bank + 1) % 64, bank)


def case_same_set():
    case = Case(1, "two lookups to one set back to back, STAGE then FETCH")
    group = lines_in_set(1, 17, 4, 0x1100)
    for i, line in enumerate(group):
        case.stage(20 + i, line)
    for i, line in enumerate(group):
        uqid = case.snoop(200 + 2 * i, SNP_DATA, line)
    for i, line in enumerate(group):
        case.fetch(240 + i, 1 + i, line)
    pair = lines_in_set(2, 40, 4, 0x1300)
    case.stage(400, pair[0])
    case.fetch(401, 5, pair[0])
    case.fetch(420, 6, pair[1])
    case.stage(421, pair[1])
    case.fetch(440, 7, pair[2])
    case.fetch(441, 8, pair[3])
    case.end = 560
    return case


def case_five_stages():
    case = Case(2, "five STAGEs to one set, then a FETCH")
    group = lines_in_set(3, 9, 6, 0x1500)
    for i in range(4):
        case.stage(20 + i, group[i])
    case.stage(200, group[4])
    case.fetch(300, 0, group[5])
    # which two of the first five are dropped is the block's choice
    case.ambiguous = [case.snoop(500 + 2 * i, SNP_DATA, line) for i, line in enumerate(group[:5])]
    case.snoop(510, SNP_DATA, group[5])
    case.end = 560
    return case


def case_refused_stage():
    case = Case(3, "STAGE and FETCH to a set of four lines still being read")
    # tags with A[51:50] set, so the top group of the set hash takes part
    group = lines_in_set(0, 33, 6, (3 << 36) | 0x1700)
    for i in range(4):
        case.stage(20 + i, group[i])
        case.plan(group[i], 0, 400 + i)
    case.stage(100, group[4])
    case.no_read_before[group[4]] = 300
    case.fetch(150, 9, group[5])
    case.no_read_before[group[5]] = 400
    case.fetch(300, 10, group[4])
    case.end = 520
    return case


def case_ready_report():
    case = Case(4, "STAGE, fill, then FETCH, and a snoop held across the fill of a bound line")
    staged = line_at(0, 1)
    case.stage(20, staged)
    case.fetch(200, 11, staged)
    held = line_at(1, 2)
    case.fetch(20, 12, held)
    case.plan(held, 0, 150)
    case.snoop(150, SNP_DATA, held)
    later = line_at(2, 3)
    case.fetch(21, 13, later)
    case.plan(later, 0, 170)
    case.snoop(171, SNP_CUR, later)
    case.end = 320
    return case


def case_fill_header():
    case = Case(5, "snoop one cycle before, in and after the fill header")
    slot = 20
    index = 0
    for offset in (-1, 0, 1, 2):
        for opcode in (SNP_INV, SNP_DATA):
            line = line_at(index % 4, 10 + index)
            data = 120 + 24 * index
            case.fetch(20 + index, slot, line)
            case.plan(line, 0, data, strict=offset >= 0)
            case.snoop(data + offset, opcode, line)
            slot += 1
            index += 1
    unbound = line_at(1, 40)
    case.stage(60, unbound)
    case.plan(unbound, 0, 340)
    case.snoop(340, SNP_INV, unbound)
    case.fetch(500, slot, unbound)
    case.end = 640
    return case


def case_two_snoops():
    case = Case(6, "two snoops to one line around its fill")
    pairs = ((SNP_DATA, 0, SNP_INV, 1), (SNP_INV, 0, SNP_DATA, 1), (SNP_DATA, 1, SNP_DATA, 2),
             (SNP_INV, 1, SNP_INV, 2), (SNP_CUR, 0, SNP_INV, 1), (SNP_INV, 2, SNP_DATA, 3))
    for index, (first_op, first_at, second_op, second_at) in enumerate(pairs):
        line = line_at(index % 4, 50 + index)
        data = 120 + 30 * index
        case.fetch(20 + index, 30 + index, line)
        case.plan(line, 0, data)
        first = case.snoop(data + first_at, first_op, line)
        second = case.snoop(data + second_at, second_op, line)
        case.order.append((first, second))
    case.end = 420
    return case


def case_read_limit():
    case = Case(7, "read limit 1 with request credits held back while snoops arrive", req_cap=1)
    case.sched_at(2, config_packet(READ_LIMIT, 1))
    lines = [line_at(b, 60 + b) for b in range(4)]
    for i, line in enumerate(lines):
        case.fetch(20 + i, 40 + i, line)
    case.req_credits(35, 0)
    case.plan(lines[0], 0, 100)
    recall = case.snoop(100, SNP_INV, lines[0])
    open_read = case.snoop(110, SNP_DATA, lines[1])
    waiting = case.snoop(112, SNP_INV, lines[2])
    absent = case.snoop(114, SNP_CUR, line_at(3, 90))
    case.deadlines = {recall: 100 + 40, open_read: 110 + 20, waiting: 112 + 20, absent: 114 + 20}
    case.req_credits(300, 8)
    case.sched_at(320, config_packet(READ_LIMIT, 0))
    for i in range(4):
        case.fetch(330 + i, 44 + i, line_at(i, 70 + i))
    case.end = 900
    return case


def case_late_grant():
    case = Case(8, "line_ready low, recall and refill in the release window", line_ready=0)
    lines = [line_at(i % 4, 100 + i) for i in range(24)]
    for i, line in enumerate(lines):
        case.fetch(20 + i, 60 + i, line)
    for i, line in enumerate(lines[18:]):
        case.snoop(200 + 2 * i, SNP_INV, line)
    for i, (line, offset) in enumerate(zip(lines[18:], (-4, -1, 2, 5, 8, 11))):
        case.plan(line, 1, 300 + offset)
    case.ready(300, 1)
    case.end = 480
    return case


def case_config():
    case = Case(9, "configuration registers and reserved packets")
    case.sched_at(2, config_packet(READ_OPCODE, 0x11))
    case.sched_at(3, config_packet(0x04, 1))
    case.sched_at(4, config_packet(0x80, 1))
    case.sched_at(5, config_packet(0x03, 0))
    hidden = line_at(2, 120)
    case.sched_at(6, (RESERVED << 62) | (50 << 46) | hidden)
    case.reads_exact = {hidden: 0}
    lines = [line_at(i % 4, 130 + i) for i in range(8)]
    for i, line in enumerate(lines):
        case.fetch(20 + i, 70 + i, line)
        case.plan(line, 0, 200 + i)
    case.sched_at(260, config_packet(READ_LIMIT, 300))
    case.sched_at(261, config_packet(READ_LIMIT, 2))
    for i in range(6):
        case.fetch(270 + i, 80 + i, line_at(i % 4, 140 + i))
    case.end = 520
    return case


def case_poison():
    case = Case(10, "poisoned fills")
    first = line_at(0, 150)
    case.fetch(20, 90, first)
    case.plan(first, 0, 120, poison=True)
    staged = line_at(1, 151)
    case.stage(21, staged)
    case.plan(staged, 0, 122, poison=True)
    case.fetch(200, 91, staged)
    recalled = line_at(2, 152)
    case.fetch(22, 92, recalled)
    case.plan(recalled, 0, 124, poison=True)
    case.snoop(124, SNP_INV, recalled)
    case.plan(recalled, 1, 260, poison=False)
    refilled = line_at(3, 153)
    case.fetch(23, 93, refilled)
    case.plan(refilled, 0, 126, poison=False)
    case.snoop(126, SNP_INV, refilled)
    case.plan(refilled, 1, 262, poison=True)
    clean = line_at(0, 154)
    case.fetch(24, 94, clean)
    case.end = 420
    return case


def case_snoop_meets_release():
    case = Case(11, "snoop to a line in the cycles around its release commit")
    index = 0
    for opcode in (SNP_INV, SNP_DATA):
        for offset in range(6, 13):
            line = line_at(index % 4, 160 + index)
            fetch = 300 + 120 * index
            case.stage(20 + index, line)
            case.fetch(fetch, 100 + index, line)
            case.snoop(fetch + offset, opcode, line)
            index += 1
    case.end = 300 + 120 * index + 100
    return case


def case_full_array():
    case = Case(12, "every way of every set staged, with more than 128 reads outstanding")
    lines = [line_build(0x4000 + (way << 8) + set_index, set_index, bank)
             for way in range(4) for set_index in range(64) for bank in range(4)]
    for i, line in enumerate(lines):
        case.stage(20 + i, line)
        if i < 240:
            case.plan(line, 0, 400, strict=False)
    for i, line in enumerate(lines):
        batch, slot = divmod(i, 128)
        case.fetch(1400 + 220 * batch + slot, slot, line)
    case.reads_exact = {line: 1 for line in lines}
    case.end = 1400 + 220 * 8 + 100
    # the array is large, so two choices of the open delays are enough here
    case.variants = [VARIANTS[0], VARIANTS[-1]]
    return case


def case_response_backpressure():
    case = Case(13, "responses held back by the host, and a line fetched again after its release", rsp_cap=2)
    case.rsp_credits(30, 0)
    for i in range(24):
        case.snoop(40 + i, SNP_DATA if i % 2 else SNP_CUR, line_at(0, 200 + i), queued=True)
    for i in range(12):
        case.snoop(70 + i, SNP_INV, line_at(2, 230 + i), queued=True)
    case.rsp_credits(400, 32)
    for bank in range(4):
        line = line_at(bank, 250 + bank)
        case.stage(500 + bank, line)
        case.fetch(600 + bank, 110 + bank, line)
        case.snoop(700 + 2 * bank, SNP_DATA, line)
        case.fetch(720 + bank, 114 + bank, line)
    case.end = 900
    return case


def case_refetch_waits():
    case = Case(14, "recall while the bank holds no fetch credit", req_cap=1)
    recalled = [line_at(0, 260), line_at(3, 261)]
    case.fetch(20, 120, recalled[0])
    case.fetch(21, 121, recalled[1])
    case.req_credits(40, 0)
    for i in range(24):
        case.fetch(45 + i, i, line_at(0 if i < 12 else 3, 270 + i))
    case.plan(recalled[0], 0, 100)
    case.plan(recalled[1], 0, 102)
    case.snoop(100, SNP_INV, recalled[0])
    case.snoop(102, SNP_INV, recalled[1])
    case.req_credits(300, 32)
    case.end = 700
    return case


RUNS = {
    "directed_a": (case_same_set, case_five_stages, case_refused_stage, case_ready_report),
    "directed_b": (case_fill_header, case_two_snoops, case_read_limit, case_response_backpressure, case_refetch_waits),
    "directed_c": (case_late_grant, case_config, case_snoop_meets_release, case_full_array),
    "poison": (case_poison,),
}


# case file writer

def record(op, time=0, arg=0, data=0):
    assert 0 <= time < (1 << 24) and 0 <= arg < (1 << 32) and 0 <= data < (1 << 64)
    return f"{op:02x}{time:06x}{arg:08x}{data:016x}"


def mask(values):
    result = 0
    for value in values:
        result |= 1 << value
    return result


def case_records(case):
    snoops, lines, reads = expectations(case)
    rows = [f"// case {case.number}: {case.title}"]
    begin_data = case.reset_length | (case.latency << 8) | (case.req_cap << 24) | (case.rsp_cap << 32) | (case.line_ready << 40)
    rows.append(record(OP_BEGIN, 0, case.number, begin_data))
    for (line, index), (time, poison, strict) in sorted(case.plans.items()):
        rows.append(record(OP_DATA_PLAN, time, index | (int(poison) << 8) | (int(strict) << 9), line))
    deadlines = getattr(case, "deadlines", {})
    for uqid, codes in sorted(snoops.items()):
        rows.append(record(OP_EXP_SNOOP, 0, mask(codes) | (deadlines.get(uqid, 0) << 16), uqid))
    for slot, (versions, poisons) in sorted(lines.items()):
        rows.append(record(OP_EXP_LINE, 0, mask(versions) | (mask(poisons) << 16), slot))
    exact = getattr(case, "reads_exact", {})
    for line, count in exact.items():
        reads[line] = (count, count)
    for line, (low, high) in sorted(reads.items()):
        rows.append(record(OP_EXP_READS, 0, low | (high << 16), line))
    for line, time in sorted(case.no_read_before.items()):
        rows.append(record(OP_EXP_NO_READ_BEFORE, time, 0, line))
    for first, second in case.order:
        rows.append(record(OP_EXP_BEFORE, 0, 0, first | (second << 16)))
    timed = []
    for time, packet in case.sched:
        timed.append((time, 0, record(OP_SCHED, time, 0, packet)))
    for time, opcode, line, uqid in case.snoops:
        timed.append((time, 1, record(OP_SNOOP, time, int(uqid in case.queued), snoop_word(opcode, line, uqid))))
    for time, level in case.ready_changes:
        timed.append((time, 2, record(OP_LINE_READY, time, level, 0)))
    for time, cap in case.req_changes:
        timed.append((time, 3, record(OP_REQ_CREDITS, time, cap, 0)))
    for time, cap in case.rsp_changes:
        timed.append((time, 3, record(OP_RSP_CREDITS, time, cap, 0)))
    timed.append((case.end, 4, record(OP_CASE_END, case.end, 0, 0)))
    rows.extend(row for _, _, row in sorted(timed))
    return rows


def write(directory):
    os.makedirs(directory, exist_ok=True)
    for name, builders in RUNS.items():
        rows = [f"// generated by model/hsp_ref.py --write; do not edit"]
        for build in builders:
            rows.extend(case_records(build()))
        rows.append(record(OP_END))
        path = os.path.join(directory, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write("\n".join(rows) + "\n")
        print(f"wrote {path} ({len(rows)} lines)")


def summary():
    for name, builders in RUNS.items():
        for build in builders:
            case = build()
            snoops, lines, reads = expectations(case)
            print(f"{name} case {case.number}: {case.title}")
            for uqid, codes in sorted(snoops.items()):
                print(f"  snoop {uqid}: {sorted(f'{c:x}' for c in codes)}")
            for slot, (versions, poisons) in sorted(lines.items()):
                print(f"  slot {slot}: versions {sorted(versions)} poison {sorted(poisons)}")


def main():
    parser = argparse.ArgumentParser(description="akola_hsp reference model and case generator")
    parser.add_argument("--write", metavar="DIR", help="write the directed case files into DIR")
    parser.add_argument("--show", action="store_true", help="print the expected outcomes")
    args = parser.parse_args()
    if args.write:
        write(args.write)
    if args.show or not args.write:
        summary()
    return 0


if __name__ == "__main__":
    sys.exit(main())
