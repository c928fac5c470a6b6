#!/usr/bin/env python3
# Reference model of the protection trigger correlator

import sys

# Register map
VERSION = 0x000
POINTS_REG = 0x004
CONTROL = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
PERSIST = 0x018
DEG_THRESHOLD = 0x01C
DEG_SECONDS = 0x020
SECOND_TICKS = 0x024
WTR_UNIT = 0x028
DEFECT_MASK = 0x02C
FRAME_SLIP = 0x040
TRIGGER_OVERRUN = 0x044
TICK_LOST = 0x048
DROP_COUNT = 0x04C
PASS_COUNT = 0x050
REPORT_COUNT = 0x054
TRIGGER_COUNT = 0x058
PASS_CYCLES = 0x05C
IND_COMMAND = 0x080
IND_DATA = 0x084
IND_DATA_B = 0x088

VERSION_VALUE = 0x50430100

# Settings registers: address -> (field mask, reset value)
SETTINGS = {
    CONTROL: (0x1, 0),
    IRQ_ENABLE: (0x1F, 0),
    PERSIST: (0x7, 3),
    DEG_THRESHOLD: (0xFFFF, 0),
    DEG_SECONDS: (0xF, 7),
    SECOND_TICKS: (0xF, 10),
    WTR_UNIT: (0x3FF, 600),
    DEFECT_MASK: (0x1F, 0x1F),
}
COUNTERS16 = (FRAME_SLIP, TRIGGER_OVERRUN, TICK_LOST, DROP_COUNT)
COUNTERS32 = (PASS_COUNT, REPORT_COUNT, TRIGGER_COUNT)
MAPPED = {VERSION, POINTS_REG, STATUS, IRQ_STATUS, PASS_CYCLES,
          IND_COMMAND, IND_DATA, IND_DATA_B} | set(SETTINGS) | set(COUNTERS16) | set(COUNTERS32)

# Interrupt bits
IRQ_SLIP = 1 << 0
IRQ_OVERRUN = 1 << 1
IRQ_TICK_LOST = 1 << 2
IRQ_DROP = 1 << 3
IRQ_PASS_DONE = 1 << 4

# Indirect targets
TARGET_TREE = 0
TARGET_DEFECT = 1
TARGET_TIMERS = 2
TARGET_MAPS = 3
TARGET_STATE = 4

# Request codes
NR, DNR, EXER, WTR, MS, SD, SF, FS, SF_P, LO = range(10)
SWEEP_CODE = 0xF
REQUEST_NAMES = {NR: "NR", DNR: "DNR", EXER: "EXER", WTR: "WTR", MS: "MS", SD: "SD",
                 SF: "SF", FS: "FS", SF_P: "SF_P", LO: "LO", SWEEP_CODE: "SWEEP"}

# Map A commands
CMD_NONE, CMD_LO, CMD_FS, CMD_MS, CMD_EXER = range(5)

# Report defect bits (DEFECT_MASK order)
D_AIS = 1 << 4
D_OCI = 1 << 3
D_LCK = 1 << 2
D_LTC = 1 << 1
D_TIM = 1 << 0

STATE_SWEEP_WORD = 0x0F000F00
IND_COMMAND_FIELDS = 0x870001FF


class Ambiguous(Exception):
    """The contract leaves the outcome of this step open."""


def sat16(value):
    return min(value, 0xFFFF)


def byte_mask(strobe):
    return sum(0xFF << (8 * index) for index in range(4) if strobe >> index & 1)


def merge(old, data, mask):
    return (old & ~mask) | (data & mask)


# Word formats

def tree_word(point, parent=None, holdoff=0, wtr=0, valid=1):
    if parent is None:
        parent = point
    return (valid << 31) | (point << 22) | (parent << 13) | (holdoff << 6) | wtr


def unpack_tree(word):
    return {"valid": word >> 31 & 1, "point": word >> 22 & 0x1FF, "parent": word >> 13 & 0x1FF,
            "holdoff": word >> 6 & 0x7F, "wtr": word & 0x3F}


def defect_word(sf=0, sd=0, sf_old=0, sd_old=0, persist=0, run=0, valid=0, count=0):
    return ((sf << 31) | (sd << 30) | (sf_old << 29) | (sd_old << 28) | (persist << 25)
            | (run << 21) | (valid << 20) | (count << 4))


def unpack_defect(word):
    return {"sf": word >> 31 & 1, "sd": word >> 30 & 1, "sf_old": word >> 29 & 1,
            "sd_old": word >> 28 & 1, "persist": word >> 25 & 7, "run": word >> 21 & 0xF,
            "valid": word >> 20 & 1, "count": word >> 4 & 0xFFFF}


def timers_word(level=0, holdoff_running=0, holdoff_count=0, wtr_running=0, units=0, sub=0):
    return ((level << 30) | (holdoff_running << 29) | (holdoff_count << 22)
            | (wtr_running << 21) | (units << 15) | (sub << 5))


def unpack_timers(word):
    return {"level": word >> 30 & 3, "holdoff_running": word >> 29 & 1,
            "holdoff_count": word >> 22 & 0x7F, "wtr_running": word >> 21 & 1,
            "units": word >> 15 & 0x3F, "sub": word >> 5 & 0x3FF}


def map_a_word(configured=1, one_to_n=0, members=1, revertive=0, priority=0, command=0,
               command_member=0, sd_enable=0, w0=0, w1=0):
    return ((configured << 31) | (one_to_n << 30) | ((members - 1) << 28) | (revertive << 27)
            | (priority << 24) | (command << 21) | (command_member << 19) | (sd_enable << 18)
            | (w0 << 9) | w1)


def map_b_word(w2=0, w3=0, protect=0):
    return (w2 << 23) | (w3 << 14) | (protect << 5)


def one_plus_one(working, protect, **fields):
    """Map A and B words of a 1+1 group."""
    return (map_a_word(one_to_n=0, members=1, w0=working, **fields), map_b_word(protect=protect))


def one_to_n(working, protect, **fields):
    """Map A and B words of a 1:N group with one to four working members."""
    count = len(working)
    working = list(working) + [0] * (4 - count)
    return (map_a_word(one_to_n=1, members=count, w0=working[0], w1=working[1], **fields),
            map_b_word(w2=working[2], w3=working[3], protect=protect))


def state_half(request, signal, link):
    return (signal << 12) | (request << 8) | link


def trigger_word(group, request, signal, priority, frame, index):
    return ((group << 24) | (request << 20) | (signal << 17) | (priority << 14)
            | (frame << 8) | index)


def unpack_trigger(word):
    return {"group": word >> 24 & 0xFF, "request": word >> 20 & 0xF, "signal": word >> 17 & 7,
            "priority": word >> 14 & 7, "frame": word >> 8 & 0x3F, "index": word & 0xFF}


def report_word(point, defects=0, blocks=0):
    return (point << 31) | ((defects & 0x1F) << 26) | (blocks & 0xFF)


class PassResult:
    def __init__(self, number, bank, frame, tick):
        self.number = number
        self.bank = bank
        self.frame = frame
        self.tick = tick
        self.status = {}
        self.requests = [(NR, 0)] * 256
        self.triggers = []
        self.linked = []


class PceModel:
    """Frame-level model: every pass is computed whole at its accepted strobe."""

    def __init__(self, points=512):
        self.points = points
        self.tree = [None] * 512
        self.map_a = [None] * 256
        self.map_b = [None] * 256
        self.passes = []
        self.core_reset()

    # Reset and sweep

    def core_reset(self):
        self.regs = {addr: reset for addr, (_, reset) in SETTINGS.items()}
        self.counters = {addr: 0 for addr in COUNTERS16 + COUNTERS32}
        self.irq_status = 0
        self.pass_cycles_valid = False
        self.ind_command = 0
        self.ind_error = 0
        self.ind_data = 0
        self.ind_data_b = 0
        self.defect = [0] * 512
        self.timers = [0] * 512
        self.state = [STATE_SWEEP_WORD] * 256
        self.status = [(0, 0, 0, 0)] * 512
        self.late = [0] * 512
        self.second = [0] * 512
        self.old_alternative = [None] * 512
        self.timers_open = [set() for _ in range(512)]
        self.pending = [set(), set()]
        self.bank_list = [[], []]
        self.pass_number = 0
        self.seen_strobe = False
        self.tick_pending = 0
        self.tick_count = 0
        self.pre_pass = None

    # Register access

    def register_value(self, addr, pass_running=False, status_bits=0):
        """Expected read data, or None for an unmapped address or a value the model does not fix."""
        if addr not in MAPPED:
            return None
        if addr == VERSION:
            return VERSION_VALUE
        if addr == POINTS_REG:
            return self.points
        if addr in SETTINGS:
            return self.regs[addr]
        if addr == STATUS:
            return status_bits | (self.tick_pending << 6)
        if addr == IRQ_STATUS:
            if pass_running and self.pre_pass is not None:
                return (self.irq_status & ~IRQ_PASS_DONE) | self.pre_pass["irq"]
            return self.irq_status
        if addr == PASS_COUNT and pass_running and self.pre_pass is not None:
            return self.pre_pass["count"]
        if addr in self.counters:
            return self.counters[addr] & 0xFFFFFFFF
        if addr == PASS_CYCLES:
            return 0 if not self.pass_cycles_valid else None
        if addr == IND_COMMAND:
            return self.ind_command | (self.ind_error << 29)
        if addr == IND_DATA:
            return self.ind_data
        if addr == IND_DATA_B:
            return self.ind_data_b
        raise AssertionError(addr)

    def axi_read(self, addr, pass_running=False, status_bits=0):
        """Returns (slverr, data); data None means the value is not fixed by the model."""
        value = self.register_value(addr, pass_running, status_bits)
        if value is None and addr not in MAPPED:
            return True, 0
        return False, value

    def axi_write(self, addr, data, ind_busy=False, pass_running=False, strobe=0xF):
        """Returns (slverr, command) where command describes a started indirect access."""
        if addr not in MAPPED:
            return True, None
        bytes_written = byte_mask(strobe)
        if addr in SETTINGS:
            self.regs[addr] = merge(self.regs[addr], data, bytes_written) & SETTINGS[addr][0]
        elif addr == IRQ_STATUS:
            clear = data & bytes_written & 0x1F
            if pass_running and self.pre_pass is not None:
                self.pre_pass["irq"] &= ~clear
                self.irq_status &= ~(clear & ~IRQ_PASS_DONE)
            else:
                self.irq_status &= ~clear
        elif addr == IND_DATA:
            self.ind_data = merge(self.ind_data, data, bytes_written)
        elif addr == IND_DATA_B:
            self.ind_data_b = merge(self.ind_data_b, data, bytes_written)
        elif addr == IND_COMMAND:
            if ind_busy:
                return True, None
            fields = merge(self.ind_command, data, bytes_written) & IND_COMMAND_FIELDS
            if not strobe & 0x8:
                # Without wstrb[3] the fields change and no command starts
                self.ind_command = fields
                return False, None
            return False, self.start_command(fields)
        return False, None

    def start_command(self, data):
        write = data >> 31 & 1
        target = data >> 24 & 7
        addr = data & 0x1FF
        self.ind_command = (write << 31) | (target << 24) | addr
        error = target > TARGET_STATE or (target in (TARGET_MAPS, TARGET_STATE) and addr >= 256)
        self.ind_error = int(error)
        if error:
            return {"write": write, "target": target, "addr": addr, "error": True, "deferred": False}
        if write:
            self.indirect_write(target, addr)
        else:
            self.indirect_read(target, addr)
        deferred = bool(write) or target in (TARGET_TREE, TARGET_TIMERS, TARGET_MAPS)
        return {"write": write, "target": target, "addr": addr, "error": False, "deferred": deferred}

    def indirect_write(self, target, addr):
        if target == TARGET_TREE:
            self.tree[addr] = self.ind_data
        elif target == TARGET_DEFECT:
            self.defect[addr] = self.ind_data
            self.old_alternative[addr] = None
        elif target == TARGET_TIMERS:
            self.timers[addr] = self.ind_data
            self.timers_open[addr] = set()
        elif target == TARGET_MAPS:
            self.map_a[addr] = self.ind_data
            self.map_b[addr] = self.ind_data_b
        else:
            self.state[addr] = self.ind_data

    def indirect_read(self, target, addr):
        if target == TARGET_TREE:
            value = self.tree[addr]
        elif target == TARGET_DEFECT:
            value = self.defect[addr]
            alternative = self.old_alternative[addr]
            if value is not None and alternative is not None and alternative != (value >> 29 & 1, value >> 28 & 1):
                raise Ambiguous("defect word %d: sf_old/sd_old depend on reports before the first strobe" % addr)
        elif target == TARGET_TIMERS:
            value = self.timers[addr]
            if self.timers_open[addr]:
                raise Ambiguous("timers word %d: fields left by a stopped timer" % addr)
        elif target == TARGET_MAPS:
            value = self.map_a[addr]
            if self.map_b[addr] is None:
                raise Ambiguous("map B word %d never written" % addr)
            self.ind_data_b = self.map_b[addr]
        else:
            value = self.state[addr]
        if value is None:
            raise Ambiguous("indirect read of an unwritten word")
        self.ind_data = value

    # Reports

    def report(self, data):
        point = data >> 31 & 0x1FF
        self.counters[REPORT_COUNT] = (self.counters[REPORT_COUNT] + 1) & 0xFFFFFFFF
        if point >= self.points:
            self.counters[DROP_COUNT] = sat16(self.counters[DROP_COUNT] + 1)
            self.irq_status |= IRQ_DROP
            return
        raw_sf = int(bool((data >> 26 & 0x1F) & self.regs[DEFECT_MASK]))
        blocks = data & 0xFF
        persist = max(self.regs[PERSIST], 1)
        threshold = self.regs[DEG_THRESHOLD]
        seconds = max(self.regs[DEG_SECONDS], 1)
        if self.defect[point] is None:
            raise Ambiguous("report for point %d whose defect word is unknown" % point)
        word = unpack_defect(self.defect[point])
        sf_before, sd_before = word["sf"], word["sd"]

        # persistence
        if raw_sf != word["sf"]:
            word["persist"] += 1
            if word["persist"] >= persist:
                word["sf"] = raw_sf
                word["persist"] = 0
        else:
            word["persist"] = 0

        # degrade
        if self.second[point]:
            word["count"] = min(word["count"] + blocks, 0xFFFF)
        else:
            if word["valid"]:
                bad = threshold != 0 and word["count"] >= threshold
                if word["sd"] == 0:
                    word["run"] = word["run"] + 1 if bad else 0
                else:
                    word["run"] = 0 if bad else word["run"] + 1
                if word["run"] >= seconds:
                    word["sd"] ^= 1
                    word["run"] = 0
            word["count"] = blocks
            word["valid"] = 1
        self.second[point] = 1

        # snapshot copy for the walker
        if self.seen_strobe:
            if not self.late[point]:
                word["sf_old"], word["sd_old"] = sf_before, sd_before
                self.late[point] = 1
                self.old_alternative[point] = None
        elif self.old_alternative[point] is None:
            # A design that tags reports before the first strobe after reset as late
            # would copy sf/sd here, so reads of these bits are not compared.
            self.old_alternative[point] = (sf_before, sd_before)
        self.defect[point] = defect_word(**word)

    # Ticks

    def tick(self):
        if self.tick_pending:
            self.counters[TICK_LOST] = sat16(self.counters[TICK_LOST] + 1)
            self.irq_status |= IRQ_TICK_LOST
        self.tick_pending = 1
        self.tick_count += 1
        if self.tick_count >= max(self.regs[SECOND_TICKS], 1):
            self.tick_count = 0
            self.second = [0] * 512

    # Strobes

    def strobe(self, pass_running=False, sweep_running=False, in_reset=False, left=None):
        """Applies a strobe; left maps a bank to the number of its triggers that left it.

        Returns "lost", "slip", "ignored" or the PassResult of the accepted strobe.
        """
        if in_reset:
            return "lost"
        if pass_running or sweep_running:
            self.counters[FRAME_SLIP] = sat16(self.counters[FRAME_SLIP] + 1)
            self.irq_status |= IRQ_SLIP
            return "slip"
        if not self.regs[CONTROL] & 1:
            return "ignored"
        return self.run_pass(left or {})

    def run_pass(self, left):
        number = self.pass_number
        bank = number % 2
        result = PassResult(number, bank, number % 64, self.tick_pending)
        self.tick_pending = 0
        self.seen_strobe = True

        # empty the bank
        old = self.bank_list[bank]
        sent = left.get(bank, len(old))
        if sent < len(old):
            self.counters[TRIGGER_OVERRUN] = sat16(self.counters[TRIGGER_OVERRUN] + 1)
            self.irq_status |= IRQ_OVERRUN
        self.pending[bank] = set(old[sent:])
        self.bank_list[bank] = []
        self.late = [0] * 512

        self.walk(result)
        self.resolve(result)

        self.pre_pass = {"count": self.counters[PASS_COUNT], "irq": self.irq_status & IRQ_PASS_DONE}
        self.counters[PASS_COUNT] = (self.counters[PASS_COUNT] + 1) & 0xFFFFFFFF
        self.irq_status |= IRQ_PASS_DONE
        self.pass_cycles_valid = True
        self.pass_number += 1
        self.passes.append(result)
        return result

    def walk(self, result):
        unit = max(self.regs[WTR_UNIT], 1)
        tick = result.tick
        written = set()
        for position in range(self.points):
            word = self.tree[position]
            if word is None:
                raise Ambiguous("tree position %d never written" % position)
            entry = unpack_tree(word)
            if not entry["valid"]:
                continue
            point, parent = entry["point"], entry["parent"]
            holdoff, wtr = entry["holdoff"], entry["wtr"]
            if point >= self.points or parent >= self.points:
                raise Ambiguous("tree position %d names a point beyond POINTS" % position)
            if parent != point and parent not in written:
                raise Ambiguous("tree position %d: parent %d not walked before" % (position, parent))
            if point in written:
                raise Ambiguous("point %d appears twice in the tree" % point)
            written.add(point)

            if self.defect[point] is None:
                raise Ambiguous("walk of point %d whose defect word is unknown" % point)
            defect = unpack_defect(self.defect[point])
            server = 0 if parent == point else self.status[parent][0]
            sf_server = defect["sf"] | server
            level = 2 if sf_server else (1 if defect["sd"] else 0)
            t = unpack_timers(self.timers[point])
            opened = self.timers_open[point]
            if level < t["level"]:
                t["level"] = level
                if t["holdoff_running"]:
                    t["holdoff_running"] = 0
                    if t["holdoff_count"]:
                        opened.add("holdoff")
                if level == 0 and wtr != 0:
                    t["wtr_running"] = 1
                    t["units"] = wtr
                    t["sub"] = 0
                    opened.discard("wtr")
            elif level > t["level"]:
                if t["wtr_running"]:
                    t["wtr_running"] = 0
                    if t["units"] or t["sub"]:
                        opened.add("wtr")
                if holdoff == 0:
                    t["level"] = level
                elif not t["holdoff_running"]:
                    t["holdoff_running"] = 1
                    t["holdoff_count"] = holdoff
                    opened.discard("holdoff")
                elif tick:
                    if t["holdoff_count"] == 0:
                        t["level"] = level
                        t["holdoff_running"] = 0
                    else:
                        t["holdoff_count"] -= 1
            else:
                if t["holdoff_running"]:
                    t["holdoff_running"] = 0
                    if t["holdoff_count"]:
                        opened.add("holdoff")
                if t["wtr_running"] and tick:
                    if t["sub"] == 0:
                        if t["units"] == 0:
                            t["wtr_running"] = 0
                        else:
                            t["units"] -= 1
                            t["sub"] = unit - 1
                    else:
                        t["sub"] -= 1
            self.timers[point] = timers_word(**t)
            status = (sf_server, int(t["level"] == 2), int(t["level"] == 1), t["wtr_running"])
            self.status[point] = status
            result.status[point] = status

    def decide(self, group, bank):
        """Returns (request, signal, priority) of one group in a pass using bank."""
        a = self.map_a[group]
        b = self.map_b[group]
        if a is None or b is None:
            raise Ambiguous("group %d maps never written" % group)
        priority = a >> 24 & 7
        if not a >> 31 & 1:
            return NR, 0, priority
        members = 1 if not a >> 30 & 1 else (a >> 28 & 3) + 1
        revertive = a >> 27 & 1
        command = a >> 21 & 7
        command_member = a >> 19 & 3
        sd_enable = a >> 18 & 1
        working = [a >> 9 & 0x1FF, a & 0x1FF, b >> 23 & 0x1FF, b >> 14 & 0x1FF]
        protect = b >> 5 & 0x1FF
        prev_half = self.state[group] >> (16 * (1 - bank)) & 0xFFFF
        prev_request = prev_half >> 8 & 0xF
        prev_signal = prev_half >> 12 & 7

        def status(point):
            _, sf, sd, wtr = self.status[point]
            return sf, sd, wtr

        def prev_member(field):
            # The member named by the previous signal, when it still has the condition
            if prev_signal == 0 or prev_signal > 4:
                return False
            if prev_signal > members:
                if status(working[prev_signal - 1])[field]:
                    raise Ambiguous("group %d: previous signal names a member beyond the count" % group)
                return False
            return bool(status(working[prev_signal - 1])[field])

        valid_member = command_member < members
        if command == CMD_LO:
            return LO, 0, priority
        if status(protect)[0]:
            return SF_P, 0, priority
        if command == CMD_FS and valid_member:
            return FS, command_member + 1, priority
        failed = [k for k in range(members) if status(working[k])[0]]
        if failed:
            if prev_request == SF and prev_member(0):
                return SF, prev_signal, priority
            return SF, failed[0] + 1, priority
        degraded = [k for k in range(members) if status(working[k])[1]]
        if sd_enable and degraded and not status(protect)[1]:
            if prev_request == SD and prev_member(1):
                return SD, prev_signal, priority
            return SD, degraded[0] + 1, priority
        if command == CMD_MS and valid_member:
            return MS, command_member + 1, priority
        if revertive and prev_request in (SF, SD, WTR) and prev_signal != 0:
            if prev_signal > members:
                raise Ambiguous("group %d: WTR member beyond the count" % group)
            if status(working[prev_signal - 1])[2]:
                return WTR, prev_signal, priority
        if command == CMD_EXER and valid_member:
            return EXER, command_member + 1, priority
        if not revertive and prev_request in (SF, SD, WTR, FS, MS, DNR) and prev_signal != 0:
            return DNR, prev_signal, priority
        return NR, 0, priority

    def resolve(self, result):
        bank = result.bank
        shift = 16 * bank
        heads = {}
        linked = []
        for group in range(255, -1, -1):
            request, signal, priority = self.decide(group, bank)
            result.requests[group] = (request, signal)
            half = self.state[group] >> shift & 0xFFFF
            previous = self.state[group] >> (16 - shift) & 0xFFFF
            changed = (request, signal) != (previous >> 8 & 0xF, previous >> 12 & 7)
            link = half & 0xFF
            if changed or group in self.pending[bank]:
                bucket = request * 8 + priority
                link = heads.get(bucket, group)
                heads[bucket] = group
                linked.append((bucket, group, request, signal, priority))
            half = state_half(request, signal, link)
            self.state[group] = (self.state[group] & ~(0xFFFF << shift)) | (half << shift)
        linked.sort(key=lambda item: (-item[0], item[1]))
        order = []
        for index, (bucket, group, request, signal, priority) in enumerate(linked):
            result.triggers.append(trigger_word(group, request, signal, priority, result.frame, index))
            order.append(group)
        result.linked = order
        self.pending[bank] = set(order)
        self.bank_list[bank] = order


# Self-checks against hand-worked cases

def _configure(model, tree, groups, **regs):
    for position in range(512):
        model.tree[position] = tree[position] if position < len(tree) else 0
    for group in range(256):
        a, b = groups.get(group, (0, 0))
        model.map_a[group] = a
        model.map_b[group] = b
    for addr, value in regs.items():
        model.regs[globals()[addr]] = value
    model.regs[CONTROL] = 1


def _level(model, point):
    return unpack_timers(model.timers[point])["level"]


def selftest():
    checks = []

    def check(name, got, want):
        checks.append((name, got == want, got, want))

    # hold-off of N ticks expires on the (N+1)th tick after the starting pass
    for holdoff in (1, 3):
        model = PceModel()
        _configure(model, [tree_word(5, holdoff=holdoff)], {}, PERSIST=1)
        model.report(report_word(5, D_AIS))
        model.tick()
        model.strobe()
        expiry = None
        for tick_number in range(1, 8):
            model.tick()
            model.strobe()
            model.strobe()
            if _level(model, 5) == 2:
                expiry = tick_number
                break
        check("hold-off %d expires on tick %d" % (holdoff, holdoff + 1), expiry, holdoff + 1)

    # WTR of W units and WTR_UNIT U expires on tick W*U+1
    model = PceModel()
    _configure(model, [tree_word(7, wtr=2)], {}, PERSIST=1, WTR_UNIT=3)
    model.report(report_word(7, D_AIS))
    model.strobe()
    model.report(report_word(7, 0))
    model.strobe()
    expiry = None
    for tick_number in range(1, 12):
        model.tick()
        model.strobe()
        if not unpack_timers(model.timers[7])["wtr_running"]:
            expiry = tick_number
            break
    check("WTR 2 x 3 expires on tick 7", expiry, 7)

    # persistence of 3 needs three consecutive disagreeing reports
    model = PceModel()
    _configure(model, [], {}, PERSIST=3)
    flips = []
    for defects in (D_AIS, D_AIS, 0, D_AIS, D_AIS, D_AIS, 0, 0, 0):
        model.report(report_word(9, defects))
        flips.append(unpack_defect(model.defect[9])["sf"])
    check("persistence 3", flips, [0, 0, 0, 0, 0, 1, 1, 1, 0])

    # masked defect never fails the point
    model = PceModel()
    _configure(model, [], {}, PERSIST=1, DEFECT_MASK=0x0F)
    model.report(report_word(9, D_AIS))
    check("masked dAIS", unpack_defect(model.defect[9])["sf"], 0)

    # bad seconds: two bad seconds set sd, two good ones clear it
    model = PceModel()
    _configure(model, [], {}, DEG_THRESHOLD=10, DEG_SECONDS=2, SECOND_TICKS=1)
    sd = []
    for blocks in (6, 6, None, 12, None, 3, None, 0, None, 0, None, 0):
        if blocks is None:
            model.tick()
        else:
            model.report(report_word(3, 0, blocks))
            sd.append(unpack_defect(model.defect[3])["sd"])
    check("bad seconds", sd, [0, 0, 0, 1, 1, 0, 0])

    # resolver priority: LO > SF_P > FS > SF > SD > MS > WTR > EXER > DNR > NR
    def resolved(command=0, protect_sf=0, work_sf=0, work_sd=0, prev=(NR, 0), revertive=1, wtr=0):
        model = PceModel()
        _configure(model, [], {0: (map_a_word(one_to_n=1, members=2, revertive=revertive, command=command,
                                              command_member=1, sd_enable=1, w0=10, w1=11),
                                   map_b_word(protect=12))})
        model.status[10] = (work_sf, work_sf, work_sd, wtr)
        model.status[12] = (protect_sf, protect_sf, 0, 0)
        model.state[0] = state_half(prev[0], prev[1], 0) << 16
        return model.decide(0, 0)[:2]

    check("LO over SF_P", resolved(command=CMD_LO, protect_sf=1), (LO, 0))
    check("SF_P over FS", resolved(command=CMD_FS, protect_sf=1), (SF_P, 0))
    check("FS over SF", resolved(command=CMD_FS, work_sf=1), (FS, 2))
    check("SF over MS", resolved(command=CMD_MS, work_sf=1), (SF, 1))
    check("SD over MS", resolved(command=CMD_MS, work_sd=1), (SD, 1))
    check("MS over WTR", resolved(command=CMD_MS, prev=(SF, 1), wtr=1), (MS, 2))
    check("WTR over EXER", resolved(command=CMD_EXER, prev=(SF, 1), wtr=1), (WTR, 1))
    check("EXER", resolved(command=CMD_EXER), (EXER, 2))
    check("DNR after SF", resolved(revertive=0, prev=(SF, 1)), (DNR, 1))
    check("NR after WTR ends", resolved(prev=(WTR, 1)), (NR, 0))

    # bucket order: request descending, class 7 to 0, ascending group
    model = PceModel()
    groups = {
        4: (map_a_word(priority=2, w0=20), map_b_word(protect=30)),
        9: (map_a_word(priority=2, w0=21), map_b_word(protect=31)),
        1: (map_a_word(priority=5, w0=22), map_b_word(protect=32)),
        200: (map_a_word(priority=7, command=CMD_FS, w0=23), map_b_word(protect=33)),
        30: (map_a_word(priority=0, w0=24), map_b_word(protect=34)),
    }
    tree = [tree_word(p) for p in (20, 21, 22, 23, 24, 30, 31, 32, 33, 34)]
    _configure(model, tree, groups, PERSIST=1)
    model.strobe()
    model.tick()
    model.strobe()
    for point in (20, 21, 22, 34):
        model.report(report_word(point, D_LCK))
    result = model.strobe()
    order = [(t >> 24, REQUEST_NAMES[t >> 20 & 0xF], t & 0xFF) for t in result.triggers]
    check("bucket order", order, [(30, "SF_P", 0), (1, "SF", 1), (4, "SF", 2), (9, "SF", 3)])
    check("first pass links every group", len(model.passes[0].triggers), 256)

    # a report after the strobe belongs to the next pass
    model = PceModel()
    _configure(model, [tree_word(40)], {0: (map_a_word(w0=40), map_b_word(protect=41))}, PERSIST=1)
    model.strobe()
    model.report(report_word(40, D_TIM))
    word = unpack_defect(model.defect[40])
    check("late report keeps sf_old", (word["sf"], word["sf_old"]), (1, 0))
    result = model.strobe()
    check("late report seen next pass", result.requests[0], (SF, 1))

    # server fail of a parent reaches its child in the same pass, through a hold-off
    model = PceModel()
    tree = [tree_word(50), tree_word(51, 50, holdoff=2), tree_word(52, 51)]
    _configure(model, tree, {1: (map_a_word(w0=52), map_b_word(protect=53))}, PERSIST=1)
    model.strobe()
    model.report(report_word(50, D_LCK))
    result = model.strobe()
    check("server fail in one pass", (result.status[52][0], result.requests[1]), (1, (SF, 1)))
    check("parent hold-off does not delay the child", result.status[51][:2], (1, 0))

    # the signal stays on the member already switched away from
    model = PceModel()
    _configure(model, [tree_word(p) for p in (60, 61, 62, 63)],
               {2: one_to_n([60, 61, 62], 63)}, PERSIST=1)
    model.strobe()
    model.report(report_word(61, D_AIS))
    first = model.strobe().requests[2]
    model.report(report_word(60, D_AIS))
    second = model.strobe().requests[2]
    check("SF keeps its member", (first, second), ((SF, 2), (SF, 2)))

    # groups discarded at an overrun are linked again by the next pass of that bank
    model = PceModel()
    _configure(model, [], {}, PERSIST=1)
    model.strobe()
    model.strobe()
    result = model.strobe(left={0: 250})
    check("overrun counted", (model.counters[TRIGGER_OVERRUN], model.irq_status & IRQ_OVERRUN), (1, IRQ_OVERRUN))
    check("discarded groups linked again", [t >> 24 for t in result.triggers], [250, 251, 252, 253, 254, 255])

    # byte strobes merge per byte, and IND_COMMAND starts only with wstrb[3]
    model = PceModel()
    model.axi_write(DEG_THRESHOLD, 0x1234)
    model.axi_write(DEG_THRESHOLD, 0xABCD, strobe=0x2)
    model.axi_write(WTR_UNIT, 0xFFFF, strobe=0xC)
    check("partial setting writes", (model.regs[DEG_THRESHOLD], model.regs[WTR_UNIT]), (0xAB34, 600))
    model.tree[7] = 0x1234
    _, started = model.axi_write(IND_COMMAND, 7, strobe=0x3)
    _, command = model.axi_write(IND_COMMAND, TARGET_TREE << 24, strobe=0x8)
    check("command fields kept", (started, command["addr"], model.ind_data), (None, 7, 0x1234))

    failed = 0
    for name, ok, got, want in checks:
        print("%s %s" % ("PASS" if ok else "FAIL", name) + ("" if ok else ": got %r, want %r" % (got, want)))
        failed += not ok
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return failed == 0


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(0 if selftest() else 1)
    print("usage: pce_model.py --selftest")
    sys.exit(2)
