import bisect
from collections import defaultdict

L_CX = 36
PASS_CYCLES = 16
RX_HOLD = 34
RX_ENTRIES = 4
SWITCH_FULL = 34
REPLACE_WINDOW = 10
TAPS = 96

# Bounds on the reply and event latency, which the design may choose. The model
# predicts only what holds for every latency within them, and reports the rest
# as an ambiguity so that the cases avoid it. The interface (Replies and events)
# gives the edges while sts is idle: a switch-done event at T + 4 after a full
# switch and T_B + 14 after a reload-only one, an error event at most 11 edges
# after its cause, a WORK_READ header at p + 8, or at T + 11 and T_B + 25 while
# the reload of the active set still writes rows. A reply in progress holds an
# event up to four more edges.
REPLY_LATENCY = 6
EVENT_BEATS = 2
EVENT_WINDOW = 11
EVENT_DELAY = 4
SWITCH_EVENT = {"full": 4, "queued": 14}
WORK_IDLE = 8
WORK_WAIT = {"full": 11, "queued": 25}
CAPTURE_WINDOW = 4
RESET_QUIET = 12

OP_NOP, OP_BEAM, OP_STEP, OP_ENABLE = 0x0, 0x1, 0x2, 0x3
OP_LUT_WRITE, OP_LUT_READ, OP_COEF_WRITE, OP_COEF_READ = 0x4, 0x5, 0x6, 0x7
OP_WORK_READ, OP_STATUS_READ = 0x8, 0x9
PACKET_BEATS = {0: 1, 1: 1, 2: 1, 3: 1, 4: 2, 5: 1, 6: 3, 7: 1, 8: 1, 9: 1}
REPLY_BEATS = {OP_LUT_READ: 2, OP_COEF_READ: 3, OP_WORK_READ: 2, OP_STATUS_READ: 5}

BIT_BAD_PACKET = 0
BIT_RX_OVERRUN = 1
BIT_TX_UNDERFLOW = 2
BIT_TX_OVERFLOW = 3
BIT_READ_DROP = 4
BIT_ACCESS_DROP = 5
BIT_BEAM_REPLACED = 6
BIT_LUT_REJECT = 7
BIT_INVALID_LOOKUP = 8
BIT_RX_LOST = 9

COUNTERS = {
    "rx_overrun": (BIT_RX_OVERRUN, 16),
    "tx_underflow": (BIT_TX_UNDERFLOW, 16),
    "tx_overflow": (BIT_TX_OVERFLOW, 16),
    "bad_packet": (BIT_BAD_PACKET, 16),
    "read_drop": (BIT_READ_DROP, 8),
    "access_drop": (BIT_ACCESS_DROP, 8),
    "beam_replaced": (BIT_BEAM_REPLACED, 8),
}


# ARITHMETIC

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_pack(tap):
    return ((tap[1] & 0xFFFF) << 16) | (tap[0] & 0xFFFF)


def tap_unpack(word):
    return (signed(word, 16), signed(word >> 16, 16))


def rx_unpack(data):
    return [(signed(data >> (32 * r), 16), signed(data >> (32 * r + 16), 16)) for r in range(4)]


def rx_pack(streams):
    data = 0
    for r, (i, q) in enumerate(streams):
        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * r)
    return data


def tx_unpack(data):
    return [(signed(data >> (24 * l), 12), signed(data >> (24 * l + 12), 12)) for l in range(4)]


def tx_pack(layers):
    data = 0
    for l, (i, q) in enumerate(layers):
        data |= ((q & 0xFFF) << 12 | (i & 0xFFF)) << (24 * l)
    return data


def header_check(opcode, arg):
    check = opcode ^ 0x5
    for n in range(6):
        check ^= (arg >> (4 * n)) & 0xF
    return check


def header(opcode, arg, check=None):
    if check is None:
        check = header_check(opcode, arg)
    return (opcode << 28) | (check << 24) | (arg & 0xFFFFFF)


def parity(value):
    return bin(value).count("1") & 1


def lut_word(even_slot, odd_slot, weight, wb_en, wb_parity, valid=1, check=None):
    body = (even_slot & 31) | (odd_slot & 31) << 5 | (weight & 0xFFFF) << 10
    body |= wb_en << 26 | wb_parity << 27 | valid << 28
    if check is None:
        check = parity((body >> 26) & 7) << 2 | parity((body >> 10) & 0xFFFF) << 1 | parity(body & 0x3FF)
    return body | check << 29


def lut_fields(word):
    return {
        "se": word & 31,
        "so": (word >> 5) & 31,
        "a": (word >> 10) & 0xFFFF,
        "wb_en": (word >> 26) & 1,
        "P": (word >> 27) & 1,
        "valid": (word >> 28) & 1,
        "check": (word >> 29) & 7,
    }


def lut_good(word):
    if word is None:
        return False
    f = lut_fields(word)
    check = parity((word >> 26) & 7) << 2 | parity((word >> 10) & 0xFFFF) << 1 | parity(word & 0x3FF)
    return f["valid"] == 1 and f["check"] == check and f["a"] <= 0x8000


def lut_rejected(word):
    f = lut_fields(word)
    if not f["wb_en"]:
        return False
    return not ((f["a"] == 0 and f["P"] == 0) or (f["a"] == 0x8000 and f["P"] == 1))


def interpolate(even, odd, weight):
    return tuple(sat(e + rne(weight * (o - e), 15), 16) for e, o in zip(even, odd))


def cache_key(beam, macro, row):
    return (beam & 1, macro, 8 * (beam >> 1) + row)


def row_taps(macro, row):
    return 12 * row + macro, 12 * row + macro + 6


# STATE RECORDS

class Switch:
    def __init__(self, kind, start, swap, reload):
        self.kind = kind
        self.start = start
        self.swap = swap
        self.reload = reload
        self.beam = 0
        self.word = None
        self.good = False
        self.writeback = None
        self.pending = None
        self.commands = []


class CoefSet:
    def __init__(self, number, valid, beam, word, taps):
        self.number = number
        self.valid = valid
        self.beam = beam
        self.word = word
        self.taps = taps


class Model:
    def __init__(self):
        self.lut = {}
        self.cache = {}
        self.cx = []
        self.replies = []
        self.switch_events = []
        self.error_events = []
        self.problems = []
        self.captures = []
        self.status_log = []
        self.probes = []
        self.raises = []
        self.clears = []
        self.tap_changes = defaultdict(list)
        self.swap_edges = []
        self.swap_kinds = []
        self.pass_edges = []
        self.notes = []
        self.served = {}
        self.optional_raises = set()
        self.accept_from = None
        self.reset_low = None
        self._reset_state(0)

    # RESET

    def _reset_state(self, edge):
        self.tx_queue = []
        self.tx_run = False
        self.history = [[(0, 0)] * 6 for _ in range(4)]
        self.last_pass = None
        self.pass_number = 0
        self.pass_records = {}
        self.config = {"streams": 0xF, "lms": 0, "wb": 0, "k": 0}
        self.config_pending = []
        self.active = CoefSet(0, False, 0, None, [None] * TAPS)
        self.previous = None
        self.full = None
        self.queued = []
        self.unserved = []
        self.counters = {name: 0 for name in COUNTERS}
        self.swaps = 0
        self.swap_total = 0
        self.sticky = 0
        self.packet = []
        self.reply_entries = []
        self.reply_chain = None
        self.access = None
        self.rx_buffer = []
        self.macro_release = 0
        self.macro_busy = 0
        self.schedule = defaultdict(list)
        self._log_status(edge)

    def _reset_edge(self, edge):
        low = edge
        self.reset_low = low
        for item in self.cx:
            if item["src"] < low and low <= item["edge"] <= low + 2:
                self.problems.append(f"edge {low}: reset meets the cx beat at edge {item['edge']}")
        self.cx = [c for c in self.cx if not (c["src"] < low and c["edge"] >= low)]
        for entry in self.reply_entries:
            if entry["end_hi"] >= low - 1:
                self.problems.append(f"edge {low}: reset meets a reply requested at edge {entry['request']}")
        # An event that waits when the reset comes may go out before the outputs fall, or never.
        for raised in self.raises:
            if low - RESET_QUIET <= raised[0] < low:
                self.optional_raises.add(raised[0])
        # Outputs fall at s + 3, so a switch-done event due from then on never goes out, and one
        # that a reply may hold until then may be cut. A swap at s or s + 1 still takes place, but
        # its events are due from T + 4.
        self.switch_events = [e for e in self.switch_events if e["earliest"] < low + 3]
        for event in self.switch_events:
            if event["earliest"] + EVENT_DELAY >= low + 3:
                event["optional"] = True
        for switch in self._switches():
            if switch.kind == "full" and switch.writeback is not None:
                parity_bit, slot = switch.writeback
                beam = 2 * slot + parity_bit
                for macro in range(6):
                    for row in range(8):
                        self.cache[cache_key(beam, macro, row)] = None
                self.notes.append(f"edge {low}: write-back of beam {beam} cut by reset")
        if self.access is not None:
            free = self.access["free"]
            if free >= low - 2:
                if self.access["op"] == OP_COEF_WRITE:
                    self.cache[self.access["key"]] = None
                elif self.access["op"] == OP_COEF_READ and free <= low + 2:
                    self.problems.append(f"edge {low}: reset meets a COEF_READ")
        self._reset_state(low)
        self.schedule = defaultdict(list)
        self.accept_from = None

    def _switches(self):
        return ([self.full] if self.full is not None else []) + list(self.queued)

    # STATUS

    def _status_tuple(self):
        c = self.counters
        return (self.sticky, self.active.beam, int(self.active.valid), int(self._in_progress()),
                int(self.tx_run), c["rx_overrun"], c["tx_underflow"], c["tx_overflow"],
                c["bad_packet"], c["read_drop"], c["access_drop"], c["beam_replaced"], self.swaps)

    def _log_status(self, edge, tag=None):
        snapshot = self._status_tuple()
        if self.status_log and self.status_log[-1][1] == snapshot:
            return
        self.status_log.append((edge, snapshot, tag))

    @staticmethod
    def status_words(s):
        sticky, beam, valid, busy, run = s[0:5]
        ovr, und, ovf, bad, rdrop, adrop, repl, swaps = s[5:13]
        word0 = sticky | beam << 16 | valid << 24 | busy << 25 | run << 26
        word1 = ovr | und << 16
        word2 = ovf | bad << 16
        word3 = rdrop | adrop << 8 | repl << 16 | swaps << 24
        return [word0, word1, word2, word3]

    def _in_progress(self):
        return self.full is not None or bool(self.queued)

    def _count(self, edge, name):
        bit, width = COUNTERS[name]
        self.counters[name] = min(self.counters[name] + 1, (1 << width) - 1)
        self._set_sticky(edge, bit)

    def _set_sticky(self, edge, bit):
        if not (self.sticky >> bit) & 1:
            self.sticky |= 1 << bit
            self.raises.append((edge, bit))
        self._log_status(edge)

    # CONFIGURATION PACKETS

    def _cfg_beat(self, edge, data, last):
        self.packet.append(data)
        if not last:
            return
        beats = self.packet
        self.packet = []
        head = beats[0]
        opcode = head >> 28
        check = (head >> 24) & 0xF
        arg = head & 0xFFFFFF
        good = check == header_check(opcode, arg) and PACKET_BEATS.get(opcode) == len(beats)
        if good and opcode in (OP_COEF_WRITE, OP_COEF_READ) and ((arg >> 8) & 7) > 5:
            good = False
        if good and opcode == OP_WORK_READ and (arg & 0x7F) > 95:
            good = False
        if not good:
            self._count(edge, "bad_packet")
            return
        if opcode == OP_BEAM:
            self._beam(edge, arg & 0xFF)
        elif opcode == OP_STEP:
            self.config_pending.append((edge + 2, "k", arg & 0xF))
        elif opcode == OP_ENABLE:
            self.config_pending.append((edge + 2, "streams", arg & 0xF))
            self.config_pending.append((edge + 2, "lms", (arg >> 4) & 1))
            self.config_pending.append((edge + 2, "wb", (arg >> 5) & 1))
        elif opcode == OP_LUT_WRITE:
            word = beats[1]
            if lut_rejected(word):
                self._set_sticky(edge, BIT_LUT_REJECT)
            else:
                self.lut[arg & 0xFF] = word
        elif opcode == OP_COEF_WRITE:
            self._cache_access(edge, opcode, arg, beats[2] << 32 | beats[1], None)
        elif opcode in REPLY_BEATS:
            self._read_request(edge, opcode, arg, head)

    # REPLY QUEUE

    def _in_use(self, entry, edge):
        if edge < entry["end_lo"] - 1:
            return "yes"
        if edge > entry["end_hi"] + 1:
            return "no"
        return "maybe"

    def _read_request(self, edge, opcode, arg, head):
        states = [self._in_use(e, edge) for e in self.reply_entries]
        certain = states.count("yes")
        maybe = states.count("maybe")
        self.reply_entries = [e for e, s in zip(self.reply_entries, states) if s != "no"]
        if certain >= 2:
            self._count(edge, "read_drop")
            return
        if certain + maybe >= 2:
            self.problems.append(f"edge {edge}: read request {opcode:#x} may find the reply queue full")
        reply = {"request": edge, "opcode": opcode, "arg": arg,
                 "beats": [(head & 0xF0FFFFFF) | 0x0A000000], "masks": [0xFFFFFFFF],
                 "earliest": edge + 1}
        entry = {"request": edge}
        if opcode == OP_COEF_READ:
            run = self._cache_access(edge, opcode, arg, None, reply)
            if run is None:
                entry["end_lo"] = edge
                entry["end_hi"] = edge + 4
                self.reply_entries.append(entry)
                return
            ready = run + 1
        else:
            ready = edge + 1
            if opcode == OP_LUT_READ:
                word = self.lut.get(arg & 0xFF)
                reply["beats"].append(word or 0)
                reply["masks"].append(0xFFFFFFFF if word is not None else 0)
            elif opcode == OP_WORK_READ:
                self._work_read(edge, arg & 0x7F, reply)
            elif opcode == OP_STATUS_READ:
                capture = {"edge": edge + 1, "clear": arg & 1, "reply": reply, "id": len(self.captures)}
                self.captures.append(capture)
                self.schedule[edge + 1].append(("capture", capture))
        reply["earliest"] = ready
        nbeats = REPLY_BEATS[opcode]
        chain = self.reply_chain
        start_lo = max(ready, chain[0] + 1) if chain else ready
        latest = ready + REPLY_LATENCY
        if opcode == OP_WORK_READ:
            latest = self._work_limit(edge, self._known_swaps())
            reply["work"]["limit"] = latest
        start_hi = max(latest, chain[1] + 1 if chain else 0) + EVENT_BEATS
        reply["start_hi"] = start_hi
        entry["end_lo"] = start_lo + nbeats - 1
        entry["end_hi"] = start_hi + nbeats - 1
        self.reply_chain = (entry["end_lo"], entry["end_hi"])
        self.reply_entries.append(entry)
        self.replies.append(reply)

    def _capture_status(self, capture):
        if capture["clear"]:
            for name in self.counters:
                self.counters[name] = 0
            self.swaps = 0
            self.sticky = 0
            self.clears.append(capture["edge"])
            self._log_status(capture["edge"], tag=("clear", capture["id"]))

    def _known_swaps(self):
        swaps = list(zip(self.swap_edges, self.swap_kinds))
        return swaps + [(switch.swap, switch.kind) for switch in self._switches()]

    @staticmethod
    def _work_limit(edge, swaps):
        # A WORK_READ waits while the reload of the active set writes rows, and a swap within
        # that wait starts it again.
        limit = edge + WORK_IDLE
        for swap, kind in sorted(swaps):
            if swap <= limit < swap + WORK_WAIT[kind]:
                limit = swap + WORK_WAIT[kind]
        return limit

    def _work_read(self, edge, tap, reply):
        reply["work"] = {"edge": edge, "tap": tap, "valid": self.active.valid}
        if not self.active.valid:
            reply["beats"].append(0)
            reply["masks"].append(0xFFFFFFFF)
            return
        value = self.active.taps[tap]
        reply["beats"].append(tap_pack(value) if value is not None else 0)
        reply["masks"].append(0xFFFFFFFF if value is not None else 0)

    # CACHE ACCESS

    def _cache_access(self, edge, opcode, arg, data, reply):
        beam = arg & 0x3F
        macro = (arg >> 8) & 7
        row = (arg >> 12) & 7
        key = cache_key(beam, macro, row)
        if self.access is not None:
            free = self.access["free"]
            behind = free > self.access["edge"] + 1
            if edge < free - 1:
                self._count(edge, "access_drop")
                return None
            # The edge at which an access behind a switch runs is known to within one edge.
            if edge == free - 1 or (behind and edge <= free + 1):
                self.problems.append(f"edge {edge}: cache access may find the waiting register full")

        # Packet order puts the access after the last reload read of every switch started so far.
        # A switch started later reads from two edges after that at the earliest. The model applies
        # the access at run, ahead of the reload of a switch started later, while on the macros it
        # runs at free, after the last read of a reload-only switch at T_B + 11, and holds the
        # waiting register until then.
        run = max(edge + 1, self.macro_release + 1)
        free = max(edge + 1, self.macro_busy + 1)
        self.access = {"op": opcode, "key": key, "run": run, "free": free, "data": data, "reply": reply,
                       "edge": edge}
        self.schedule[run].append(("access", self.access))
        return free

    def _run_access(self, edge, access):
        if access["op"] == OP_COEF_WRITE:
            self.cache[access["key"]] = access["data"]
        else:
            word = self.cache.get(access["key"])
            reply = access["reply"]
            for half in range(2):
                reply["beats"].append((word >> (32 * half)) & 0xFFFFFFFF if word is not None else 0)
                reply["masks"].append(0xFFFFFFFF if word is not None else 0)

    # BEAM SWITCH

    def _lookup(self, switch, beam):
        word = self.lut.get(beam)
        if beam not in self.lut:
            self.problems.append(f"BEAM {beam}: lookup word never written")
        switch.beam = beam
        switch.word = word
        switch.good = lut_good(word)

    def _beam(self, edge, beam):
        # a swap at this edge has already been applied, so the command starts a new switch
        if self.full is not None and not self.queued and edge <= self.full.start + REPLACE_WINDOW:
            switch = self.full
            self._lookup(switch, beam)
            self._count(edge, "beam_replaced")
        elif self.queued and edge + 6 <= self.queued[-1].reload:
            switch = self.queued[-1]
            self._lookup(switch, beam)
            self._count(edge, "beam_replaced")
        elif self._in_progress():
            previous = self.queued[-1] if self.queued else self.full
            gap = 10 if previous.kind == "full" else 16
            swap = max(previous.swap + gap, edge + 13)
            switch = Switch("queued", edge, swap, swap - 7)
            self._lookup(switch, beam)
            self._claim_macros(edge, switch.reload, swap + 7, swap + 11)
            self.queued.append(switch)
            self.schedule[switch.reload].append(("reload", switch))
            self.schedule[switch.swap].append(("swap", switch))
        else:
            switch = Switch("full", edge, edge + SWITCH_FULL, edge + 16)
            self._lookup(switch, beam)
            self._claim_macros(edge, edge + 15, edge + 30, edge + 30)
            outgoing = self.active
            if outgoing.valid and self.config["wb"] and lut_fields(outgoing.word)["wb_en"]:
                f = lut_fields(outgoing.word)
                switch.writeback = (f["P"], f["se"] if f["P"] == 0 else f["so"])
            self.full = switch
            self.schedule[edge + 15].append(("writeback", switch))
            self.schedule[edge + 16].append(("reload", switch))
            self.schedule[switch.swap].append(("swap", switch))
        switch.commands.append(edge)
        self.unserved.append((edge, switch))
        self._log_status(edge)

    def _claim_macros(self, edge, first, last, busy):
        if self.access is not None and self.access["run"] >= first:
            self.problems.append(f"edge {edge}: a waiting cache access would run after the switch's reads")
        self.macro_release = max(self.macro_release, last)
        self.macro_busy = max(self.macro_busy, busy)

    def _writeback(self, edge, switch):
        if switch.writeback is None:
            return
        parity_bit, slot = switch.writeback
        beam = 2 * slot + parity_bit
        taps = self.active.taps
        for macro in range(6):
            for row in range(8):
                low, high = row_taps(macro, row)
                if taps[low] is None or taps[high] is None:
                    self.cache[cache_key(beam, macro, row)] = None
                else:
                    self.cache[cache_key(beam, macro, row)] = tap_pack(taps[high]) << 32 | tap_pack(taps[low])

    def _reload(self, edge, switch):
        if not switch.good:
            switch.pending = [None] * TAPS
            return
        f = lut_fields(switch.word)
        taps = [None] * TAPS
        for macro in range(6):
            for row in range(8):
                even = self.cache.get(cache_key(2 * f["se"], macro, row))
                odd = self.cache.get(cache_key(2 * f["so"] + 1, macro, row))
                for half, tap in enumerate(row_taps(macro, row)):
                    if even is None or odd is None:
                        continue
                    taps[tap] = interpolate(tap_unpack(even >> (32 * half)), tap_unpack(odd >> (32 * half)), f["a"])
        switch.pending = taps

    def _swap(self, edge, switch):
        self.previous = self.active
        taps = switch.pending if switch.pending is not None else [None] * TAPS
        self.active = CoefSet(self.active.number + 1, switch.good, switch.beam, switch.word, list(taps))
        self.swaps = min(self.swaps + 1, 255)
        self.swap_total += 1
        self.swap_edges.append(edge)
        self.swap_kinds.append(switch.kind)
        if not switch.good:
            self._set_sticky(edge, BIT_INVALID_LOOKUP)
        if self.full is switch:
            self.full = None
        else:
            self.queued.remove(switch)
        self.unserved = [(c, s) for c, s in self.unserved if s is not switch]
        for command in switch.commands:
            self.served[command] = self.active.number
        event = 0xE << 28 | (self.swap_total & 15) << 12 | int(switch.good) << 8 | switch.beam
        self.switch_events.append({"earliest": edge + SWITCH_EVENT[switch.kind], "data": event, "mask": 0xFFFFFFFF})
        self._log_status(edge)

    # SAMPLES

    def _tx_beat(self, edge, data):
        if len(self.tx_queue) == 4:
            self.tx_queue.pop(0)
            self.tx_run = False
            self._count(edge, "tx_overflow")
        self.tx_queue.append(data)
        self._log_status(edge)

    def _take_tx(self, edge):
        taken = None
        if not self.tx_run:
            if len(self.tx_queue) >= 2:
                self.tx_queue = self.tx_queue[-2:]
                taken = self.tx_queue.pop(0)
                self.tx_run = True
        elif self.tx_queue:
            taken = self.tx_queue.pop(0)
        else:
            self.tx_run = False
            self._count(edge, "tx_underflow")
        self._log_status(edge)
        return taken

    def _estimate(self, taps, history, stream):
        sum_i = 0
        sum_q = 0
        for layer in range(4):
            for delay in range(6):
                w = taps[24 * stream + 6 * layer + delay]
                if w is None:
                    return None
                x = history[layer][delay]
                sum_i += w[0] * x[0] - w[1] * x[1]
                sum_q += w[0] * x[1] + w[1] * x[0]
        return (rne(sum_i, 11), rne(sum_q, 11))

    def _cancel(self, coef_set, rx, enables):
        out = []
        estimates = []
        for r in range(4):
            if not coef_set.valid or not (enables >> r) & 1:
                out.append(rx[r])
                estimates.append((0, 0))
                continue
            est = self._estimate(coef_set.taps, self.history, r)
            if est is None:
                return None, None
            estimates.append(est)
            out.append((sat(rx[r][0] - est[0], 16), sat(rx[r][1] - est[1], 16)))
        return out, estimates

    def _rx_beat(self, edge, data, probe, tag):
        record = {"edge": edge + L_CX, "src": edge, "data": data, "check": True,
                  "cancelled": False, "tag": tag, "set": None}
        self.cx.append(record)
        close = self.last_pass is not None and edge - self.last_pass <= PASS_CYCLES - 1

        # receive buffer: a kept beat holds its entry for the RX_HOLD edges after its own
        self.rx_buffer = [t for t in self.rx_buffer if t >= edge - RX_HOLD]
        if len(self.rx_buffer) >= RX_ENTRIES:
            record["data"] = 0
            self._set_sticky(edge, BIT_RX_LOST)
            return
        self.rx_buffer.append(edge)

        if close:
            self._count(edge, "rx_overrun")
            return
        self.last_pass = edge
        self.pass_edges.append(edge)
        taken = self._take_tx(edge)
        for layer in range(4):
            sample = tx_unpack(taken)[layer] if taken is not None else (0, 0)
            self.history[layer] = [sample] + self.history[layer][:5]
        config = dict(self.config)
        enables = config["streams"]
        rx = rx_unpack(data)
        out, estimates = self._cancel(self.active, rx, enables)
        record["set"] = self.active.number
        if out is None:
            record["check"] = False
            out = rx
        else:
            record["data"] = rx_pack(out)
            record["cancelled"] = (self.active.valid and enables == 0xF
                                   and all(e != (0, 0) for e in estimates))
        for item in probe or []:
            self._probe(edge, record, item, rx, enables)
        n = self.pass_number
        x8 = [[(sat(rne(x[0], 4), 8), sat(rne(x[1], 4), 8)) for x in self.history[l]] for l in range(4)]
        e8 = [(sat(rne(o[0], 8), 8), sat(rne(o[1], 8), 8)) for o in out]
        self.pass_records[n] = {"set": self.active.number, "valid": self.active.valid,
                                "enables": enables, "e8": e8, "x8": x8}
        self.pass_records.pop(n - 3, None)
        frozen = any(edge >= c + 2 for c, _ in self.unserved)
        older = self.pass_records.get(n - 2)
        if (older is not None and config["lms"] and self.active.valid and not frozen
                and older["set"] == self.active.number and older["valid"]):
            self._update(edge, config, enables & older["enables"], older)
        self.pass_number += 1

    def _update(self, edge, config, streams, older):
        k = config["k"]
        taps = self.active.taps
        for r in range(4):
            if not (streams >> r) & 1:
                continue
            e_i, e_q = older["e8"][r]
            for layer in range(4):
                for delay in range(6):
                    t = 24 * r + 6 * layer + delay
                    x_i, x_q = older["x8"][layer][delay]
                    p_i = e_i * x_i + e_q * x_q
                    p_q = e_q * x_i - e_i * x_q
                    w = taps[t]
                    if w is None:
                        continue
                    new = (sat(w[0] + rne(p_i, k), 16), sat(w[1] + rne(p_q, k), 16))
                    if new != w:
                        taps[t] = new
                        self.tap_changes[t].append(edge)

    def _probe(self, edge, record, probe, rx, enables):
        group, command = probe
        alternatives = {}
        if self.previous is not None:
            out, _ = self._cancel(self.previous, rx, enables)
            alternatives["older"] = rx_pack(out) if out is not None else None
        upcoming = None
        for switch in self._switches():
            if switch.pending is not None:
                upcoming = switch
                break
        if upcoming is not None:
            pending = CoefSet(self.active.number + 1, upcoming.good, upcoming.beam, upcoming.word,
                              upcoming.pending)
            out, _ = self._cancel(pending, rx, enables)
            alternatives["newer"] = rx_pack(out) if out is not None else None
        self.probes.append({"record": record, "group": group, "command": command,
                            "alternatives": alternatives})

    # MAIN LOOP

    def run(self, stimulus):
        edge = 0
        last = stimulus.end
        while True:
            scheduled = [e for e in self.schedule if e > edge]
            inputs = stimulus.next_edge(edge)
            candidates = scheduled + ([inputs] if inputs is not None else [])
            if not candidates:
                break
            edge = min(candidates)
            if edge > last:
                break
            self._edge(edge, stimulus.events.get(edge, {}))
        self._finish()

    def _edge(self, edge, inputs):
        if "rst" in inputs:
            if inputs["rst"] == 0:
                self._reset_edge(edge)
            else:
                self.accept_from = edge + 3
        accepting = self.accept_from is not None and edge >= self.accept_from
        actions = self.schedule.pop(edge, [])
        if not accepting:
            return
        if self.config_pending:
            keep = []
            for eff, name, value in self.config_pending:
                if eff <= edge:
                    self.config[name] = value
                else:
                    keep.append((eff, name, value))
            self.config_pending = keep
        order = {"swap": 0, "writeback": 1, "reload": 2, "access": 3, "capture": 4}
        for kind, item in sorted(actions, key=lambda a: order[a[0]]):
            if kind == "swap":
                self._swap(edge, item)
            elif kind == "writeback":
                self._writeback(edge, item)
            elif kind == "reload":
                self._reload(edge, item)
            elif kind == "access":
                self._run_access(edge, item)
            elif kind == "capture":
                self._capture_status(item)
        if "tx" in inputs:
            self._tx_beat(edge, inputs["tx"])
        if "cfg" in inputs:
            self._cfg_beat(edge, *inputs["cfg"])
        if "rx" in inputs:
            self._rx_beat(edge, inputs["rx"], inputs.get("probe"), inputs.get("tag", 0))

    # EXPECTATIONS THAT NEED THE WHOLE RUN

    def _finish(self):
        log_edges = [e for e, _, _ in self.status_log]

        def snapshot(edge):
            index = bisect.bisect_right(log_edges, edge) - 1
            return self.status_log[max(index, 0)][1]

        counter_fields = set(range(5, 13)) | {0}
        for capture in self.captures:
            q = capture["edge"]
            base = snapshot(q)
            words = self.status_words(base)
            vary = [0, 0, 0, 0]
            reference = self.status_words(snapshot(q - CAPTURE_WINDOW - 1))
            lo = bisect.bisect_left(log_edges, q - CAPTURE_WINDOW)
            hi = bisect.bisect_right(log_edges, q + CAPTURE_WINDOW)
            for index in range(lo, hi):
                edge, snap, tag = self.status_log[index]
                if tag == ("clear", capture["id"]):
                    reference = self.status_words(snap)
                    continue
                if tag is not None and tag[0] == "clear":
                    self.problems.append(f"edge {q}: status capture near a clear at edge {edge}")
                current = self.status_words(snap)
                for w in range(4):
                    vary[w] |= current[w] ^ reference[w]
                reference = current
                if capture["clear"]:
                    previous = self.status_log[index - 1][1] if index else snap
                    if any(snap[f] != previous[f] for f in counter_fields):
                        self.problems.append(f"edge {q}: status clear near a counted event at edge {edge}")
            if capture["clear"]:
                # The capture reads the state before its own clear.
                before = [s for e, s, t in self.status_log if e <= q and t != ("clear", capture["id"])]
                words = self.status_words(before[-1])
            reply = capture["reply"]
            for w in range(4):
                reply["beats"].append(words[w])
                reply["masks"].append(0xFFFFFFFF & ~vary[w])

        # Bits that rise while an error event waits go out in it, so an event raised within the
        # window of an earlier one may be merged into that one.
        raise_edges = sorted({edge for edge, _ in self.raises})
        for n, edge in enumerate(raise_edges):
            sticky = self._sticky_at(edge)
            vary = sticky ^ self._sticky_at(edge + EVENT_WINDOW)
            for clear in self.clears:
                if edge - 2 <= clear <= edge + EVENT_WINDOW:
                    self.problems.append(f"edge {edge}: error event near a status clear")
            merged = n > 0 and edge - raise_edges[n - 1] <= EVENT_WINDOW
            optional = merged or edge in self.optional_raises
            self.error_events.append({"earliest": edge, "data": 0xF << 28 | sticky,
                                      "mask": 0xFFFFFFFF & ~vary, "optional": optional})

        # A WORK_READ returns the tap at one edge from its request to its header, the old or the
        # new set of a swap before the read, and after a swap only once every row has landed. An
        # update counts from its pass, which writes the tap up to 34 edges later.
        swaps = list(zip(self.swap_edges, self.swap_kinds))
        for reply in self.replies:
            work = reply.get("work")
            if work is None:
                continue
            p = work["edge"]
            limit = self._work_limit(p, swaps)
            if limit > work["limit"]:
                self.problems.append(f"edge {p}: a later command lengthens the wait of a WORK_READ")
            if not reply["masks"][1]:
                continue
            changes = self.tap_changes[work["tap"]]
            lo = bisect.bisect_left(changes, p - 34)
            if work["valid"] and lo < len(changes) and changes[lo] <= reply["start_hi"]:
                reply["masks"][1] = 0
            if any(p < s <= reply["start_hi"] for s in self.swap_edges):
                reply["masks"][1] = 0

        for probe in self.probes:
            record = probe["record"]
            served = self.served.get(probe["command"])
            probe["expects_new"] = served is not None and record["set"] >= served
            key = "older" if probe["expects_new"] else "newer"
            alt = probe["alternatives"].get(key)
            probe["alt"] = alt
            if alt is None or alt == record["data"] or not record["check"]:
                self.problems.append(f"probe at rx edge {record['src']}: sets not distinguishable")

    def _sticky_at(self, edge):
        log_edges = [e for e, _, _ in self.status_log]
        index = bisect.bisect_right(log_edges, edge) - 1
        return self.status_log[max(index, 0)][1][0]


class Stimulus:
    """Input beats and reset levels, keyed by edge."""

    def __init__(self):
        self.events = defaultdict(dict)
        self.end = 0
        self._edges = None

    def put(self, edge, kind, value):
        slot = self.events[edge]
        if kind in slot:
            raise ValueError(f"edge {edge}: two {kind} beats")
        slot[kind] = value
        self.end = max(self.end, edge)
        self._edges = None

    def next_edge(self, edge):
        if self._edges is None:
            self._edges = sorted(self.events)
        index = bisect.bisect_right(self._edges, edge)
        return self._edges[index] if index < len(self._edges) else None
