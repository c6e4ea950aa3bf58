#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sic_model as sm  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
RATE_FULL = 5625          # 1350 / 61.44 Msps in 1/256 edge
RATE_HALF = 11250         # 1350 / 30.72 Msps
SYMBOL = 2192

KIND_RST, KIND_TX, KIND_RX, KIND_CFG = 1, 2, 3, 4


# CHANNEL

def cached_beam(beam):
    """Leakage taps of cached beam b as stored in the cache."""
    rng = random.Random(1000 + beam)
    taps = []
    for t in range(sm.TAPS):
        delay = t % 6
        magnitude = 2600 * (0.55 ** delay) * rng.uniform(0.4, 1.0)
        angle = rng.uniform(0, 2 * math.pi)
        taps.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    return taps


def true_channel(word, drift_seed):
    """Channel that the radio sees for a lookup word: its interpolated set plus a small drift."""
    f = sm.lut_fields(word)
    even = cached_beam(2 * f["se"])
    odd = cached_beam(2 * f["so"] + 1)
    rng = random.Random(drift_seed)
    taps = []
    for e, o in zip(even, odd):
        w = sm.interpolate(e, o, min(f["a"], 0x8000))
        taps.append((w[0] + rng.randint(-60, 60), w[1] + rng.randint(-60, 60)))
    return taps


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = sm.Stimulus()
        self.cfg_busy = set()
        self.tx_history = []
        self.channel = None
        self.channel_next = None
        self.noise = 150
        self.rx_level = None
        self.tx_level = 500
        self.markers = {}
        self.scenarios = []
        self.stim.put(1, "rst", 0)
        self.stim.put(9, "rst", 1)
        self.ready = 12

    # inputs

    def reset(self, edge, length=8):
        self.stim.put(edge, "rst", 0)
        self.stim.put(edge + length, "rst", 1)
        return edge + length + 3

    def packet(self, edge, beats):
        for n, beat in enumerate(beats):
            if edge + n in self.cfg_busy:
                raise ValueError(f"{self.name}: cfg beat collision at edge {edge + n}")
            self.cfg_busy.add(edge + n)
            self.stim.put(edge + n, "cfg", (beat & 0xFFFFFFFF, int(n == len(beats) - 1)))
        return edge + len(beats)

    def nop(self, edge):
        return self.packet(edge, [sm.header(sm.OP_NOP, 0)])

    def beam(self, edge, beam_id):
        return self.packet(edge, [sm.header(sm.OP_BEAM, beam_id)])

    def step(self, edge, k):
        return self.packet(edge, [sm.header(sm.OP_STEP, k)])

    def enable(self, edge, streams=0xF, lms=1, wb=1):
        return self.packet(edge, [sm.header(sm.OP_ENABLE, streams | lms << 4 | wb << 5)])

    def lut_write(self, edge, address, word):
        return self.packet(edge, [sm.header(sm.OP_LUT_WRITE, address), word])

    def lut_read(self, edge, address):
        return self.packet(edge, [sm.header(sm.OP_LUT_READ, address)])

    @staticmethod
    def coef_arg(beam, macro, row):
        return beam | macro << 8 | row << 12

    def coef_write(self, edge, beam, macro, row, low, high):
        arg = self.coef_arg(beam, macro, row)
        return self.packet(edge, [sm.header(sm.OP_COEF_WRITE, arg), low, high])

    def coef_read(self, edge, beam, macro, row):
        return self.packet(edge, [sm.header(sm.OP_COEF_READ, self.coef_arg(beam, macro, row))])

    def work_read(self, edge, tap):
        return self.packet(edge, [sm.header(sm.OP_WORK_READ, tap)])

    def status_read(self, edge, clear=0):
        return self.packet(edge, [sm.header(sm.OP_STATUS_READ, clear)])

    def write_beam(self, edge, beam, taps=None):
        taps = taps or cached_beam(beam)
        for macro in range(6):
            for row in range(8):
                low, high = sm.row_taps(macro, row)
                edge = self.coef_write(edge, beam, macro, row, sm.tap_pack(taps[low]), sm.tap_pack(taps[high]))
        return edge

    def read_beam(self, edge, beam, spacing=8, rows=range(8), macros=range(6)):
        for macro in macros:
            for row in rows:
                self.coef_read(edge, beam, macro, row)
                edge += spacing
        return edge

    # samples

    def set_channel(self, edge, word, seed):
        """The leakage of the new beam reaches the receiver from this edge on."""
        self.channel_next = (edge, true_channel(word, seed))

    def tx_sample(self):
        level = self.tx_level
        return [(max(-2048, min(2047, int(self.rng.gauss(0, level)))),
                 max(-2048, min(2047, int(self.rng.gauss(0, level))))) for _ in range(4)]

    def rx_sample(self, edge, streams=0xF):
        if self.channel_next is not None and edge >= self.channel_next[0]:
            self.channel = self.channel_next[1]
            self.channel_next = None
        n = len(self.tx_history)
        out = []
        for r in range(4):
            acc_i = acc_q = 0
            if self.channel is not None:
                for l in range(4):
                    for d in range(6):
                        index = n - 3 - d
                        if index < 0:
                            continue
                        x = self.tx_history[index][l]
                        w = self.channel[24 * r + 6 * l + d]
                        acc_i += w[0] * x[0] - w[1] * x[1]
                        acc_q += w[0] * x[1] + w[1] * x[0]
            noise = self.noise
            if self.rx_level is not None:
                acc_i = acc_q = self.rx_level << 11
            i = sm.sat((acc_i >> 11) + self.rng.randint(-noise, noise), 16)
            q = sm.sat((acc_q >> 11) + self.rng.randint(-noise, noise), 16)
            out.append((i, q))
        return sm.rx_pack(out)

    def put_tx(self, edge, present=True):
        layers = self.tx_sample()
        self.tx_history.append(layers if present else [(0, 0)] * 4)
        if present:
            self.stim.put(edge, "tx", sm.tx_pack(layers))

    def put_rx(self, edge, probe=None, tag=0):
        self.stim.put(edge, "rx", self.rx_sample(edge))
        if probe is not None:
            self.stim.events[edge]["probe"] = probe if isinstance(probe, list) else [probe]
        if tag:
            self.stim.events[edge]["tag"] = tag

    def traffic(self, start, count, rate=RATE_FULL, tx_lag=128, tag=0, tx_pattern=None, probes=None):
        """rx beats at start + k * rate / 256, tx beats tx_lag / 256 of an edge later."""
        probes = probes or {}
        last = start
        for k in range(count):
            rx_edge = start + (k * rate) // 256
            tx_edge = start + (k * rate + tx_lag) // 256
            mode = tx_pattern(k) if tx_pattern else 1
            if mode >= 1:
                self.put_tx(tx_edge)
            elif mode == 0:
                self.put_tx(tx_edge, present=False)
            if mode == 2:
                self.put_tx(tx_edge + 3)
            self.put_rx(rx_edge, probe=probes.get(rx_edge), tag=tag)
            last = rx_edge
        return last

    # run

    def build(self, drain=120):
        self.stim.end = max(self.stim.end, max(self.stim.events)) + drain
        model = sm.Model()
        model.run(self.stim)
        return model


# RUNS

def lut_exact(beam, wb_en=1):
    """Lookup word that selects cached beam b alone."""
    slot = beam >> 1
    if beam & 1:
        return sm.lut_word(slot, slot, 0x8000, wb_en, 1)
    return sm.lut_word(slot, slot, 0, wb_en, 0)


def lut_between(even_beam, odd_beam, weight):
    return sm.lut_word(even_beam >> 1, odd_beam >> 1, weight, 0, 0)


def setup(case, edge, beams, words):
    for beam in beams:
        edge = case.write_beam(edge, beam)
    for beam_id, word in words.items():
        edge = case.lut_write(edge, beam_id, word)
    return edge


def run_workload(case, symbol):
    words = {0x21: lut_exact(4), 0x22: lut_between(10, 11, 0x2C00), 0x23: lut_exact(5), 0x24: lut_exact(11)}
    edge = setup(case, case.ready, [4, 5, 10, 11], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)

    # symbols with a switch at each start
    order = [0x21, 0x22, 0x23]
    start = edge + 40
    case.markers["window_from"] = start
    for n, beam_id in enumerate(order):
        case.beam(start - 30, beam_id)
        case.set_channel(start - 30 + 36, words[beam_id], 50 + n)
        start = case.traffic(start, symbol) + 22
    case.markers["window_to"] = start

    # switch latency sweep, one switch per distance
    ids = [0x21, 0x23]
    for n, distance in enumerate(range(28, 41)):
        probe_edge = start + (3 * RATE_FULL) // 256
        command = probe_edge - distance
        beam_id = ids[n % 2]
        case.beam(command, beam_id)
        case.set_channel(command + 36, words[beam_id], 70 + n)
        start = case.traffic(start, 6, probes={probe_edge: (1, command)}) + 22

    # maximum rate, then one edge too close
    case.beam(start, 0x24)
    case.set_channel(start + 36, words[0x24], 90)
    start = case.traffic(start + 60, 4)
    start = case.traffic(start + 22, 256, rate=16 * 256, tx_lag=96, tag=16) + 16
    start = case.traffic(start, 32, rate=15 * 256, tx_lag=96, tag=15) + 40

    # readback
    edge = case.status_read(start + 40)
    edge = case.work_read(edge + 12, 5)
    edge = case.read_beam(edge + 12, 4, spacing=12, rows=[0, 7], macros=[0, 5])
    case.status_read(edge + 12)


def run_idle(case, cycles=4000):
    words = {0x30: lut_exact(6)}
    edge = setup(case, case.ready, [6, 7], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 5)
    edge = case.beam(edge, 0x30)
    start = edge + 60
    case.markers["window_from"] = start
    case.markers["window_to"] = start + cycles
    case.status_read(start + cycles + 10)


def run_partial(case, count, streams=0x3):
    words = {0x40: lut_exact(8), 0x41: lut_between(8, 9, 0x5000)}
    edge = setup(case, case.ready, [8, 9], words)
    edge = case.enable(edge + 2, streams, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0x40)
    case.set_channel(edge + 36, words[0x40], 5)
    start = edge + 60
    case.markers["window_from"] = start
    half = count // 2
    start = case.traffic(start, half, rate=RATE_HALF) + 44
    case.beam(start - 30, 0x41)
    case.set_channel(start + 6, words[0x41], 6)
    start = case.traffic(start, count - half, rate=RATE_HALF) + 44
    case.markers["window_to"] = start
    edge = case.status_read(start + 40)
    case.read_beam(edge + 12, 8, spacing=12, rows=[3], macros=[1, 4])


def run_config(case):
    words = {0x10: lut_exact(2), 0x11: lut_between(2, 3, 0x3000), 0x12: lut_exact(3),
             0x13: lut_between(2, 3, 0x8000), 0x14: lut_between(2, 3, 0x0001)}
    extreme = cached_beam(2)
    extreme[0] = (32767, -32768)
    extreme[7] = (-32768, 32767)
    edge = case.write_beam(case.ready, 2, extreme)
    edge = case.write_beam(edge, 3)
    for beam_id, word in words.items():
        edge = case.lut_write(edge, beam_id, word)

    # lookup readback, rejection and an invalid word
    edge = case.lut_write(edge, 0x15, lut_between(2, 3, 0x7000))
    edge = case.lut_read(edge + 4, 0x10)
    edge = case.lut_read(edge + 10, 0x13)
    edge = case.lut_write(edge + 10, 0x10, sm.lut_word(1, 1, 0x4000, 1, 0))
    edge = case.lut_read(edge + 2, 0x10)
    edge = case.lut_write(edge + 10, 0x12, sm.lut_word(1, 1, 0x8000, 1, 0))
    edge = case.lut_write(edge + 2, 0x15, sm.lut_word(1, 1, 0x0000, 1, 1))
    edge = case.lut_write(edge + 2, 0x16, sm.lut_word(1, 1, 0x9000, 0, 0))
    edge = case.lut_write(edge + 2, 0x17, sm.lut_word(4, 9, 0x1234, 0, 0, valid=0))
    for address in (0x12, 0x15, 0x16, 0x17):
        edge = case.lut_read(edge + 10, address)
    edge = case.nop(edge + 10)

    # cache readback
    edge = case.coef_read(edge + 4, 2, 0, 0)
    edge = case.coef_read(edge + 10, 3, 5, 7)
    edge = case.coef_write(edge + 10, 3, 5, 7, 0x12345678, 0x9ABCDEF0)
    edge = case.coef_read(edge, 3, 5, 7)
    edge = case.coef_write(edge + 10, 3, 5, 7, sm.tap_pack(cached_beam(3)[89]), sm.tap_pack(cached_beam(3)[95]))
    edge = case.coef_read(edge + 3, 3, 5, 7)

    # interpolated sets, every tap read back
    edge = case.enable(edge + 10, 0xF, 0, 0)
    edge = case.step(edge, 3)
    for beam_id in (0x11, 0x14):
        edge = case.beam(edge + 4, beam_id)
        edge += 60
        for tap in range(sm.TAPS):
            edge = case.work_read(edge, tap) + 9
    edge = case.beam(edge + 4, 0x13)
    edge += 60
    for tap in (0, 7, 50, 95):
        edge = case.work_read(edge, tap) + 9

    # bad packets
    edge = case.status_read(edge + 20)
    bad = [
        [sm.header(sm.OP_BEAM, 0x10, check=0x3)],
        [sm.header(sm.OP_BEAM, 0x10), 0],
        [sm.header(sm.OP_LUT_WRITE, 0x10)],
        [sm.header(sm.OP_LUT_WRITE, 0x10), 0, 0],
        [sm.header(sm.OP_COEF_WRITE, Case.coef_arg(3, 1, 1)), 0],
        [sm.header(sm.OP_COEF_WRITE, Case.coef_arg(3, 1, 1)), 0, 0, 0],
        [sm.header(sm.OP_COEF_WRITE, Case.coef_arg(3, 6, 1)), 0, 0],
        [sm.header(sm.OP_COEF_READ, Case.coef_arg(3, 7, 1))],
        [sm.header(sm.OP_WORK_READ, 96)],
        [sm.header(sm.OP_WORK_READ, 127)],
        [sm.header(sm.OP_STATUS_READ, 0), 0],
        [sm.header(sm.OP_NOP, 0), 0],
        [sm.header(sm.OP_NOP, 0), 0, 0, 0, 0],
    ] + [[sm.header(op, 0x55)] for op in range(0xA, 0x10)]
    for beats in bad:
        edge = case.packet(edge + 6, beats)
    edge = case.status_read(edge + 20)
    edge = case.coef_read(edge + 10, 3, 1, 1)
    edge = case.status_read(edge + 20, clear=1)
    edge = case.status_read(edge + 20)

    # traffic with stream enables and steps
    case.set_channel(0, words[0x10], 1)
    edge = case.enable(edge + 20, 0x5, 1, 1)
    edge = case.step(edge, 2)
    edge = case.beam(edge, 0x10)
    start = case.traffic(edge + 40, 60) + 22
    case.enable(start - 10, 0xF, 1, 1)
    case.step(start - 8, 0)
    start = case.traffic(start, 30) + 22
    case.step(start - 8, 15)
    start = case.traffic(start, 30) + 22
    case.step(start - 8, 7)
    start = case.traffic(start, 30) + 22

    # full-scale rx, so that the subtraction and the error words saturate
    case.step(start - 8, 12)
    case.noise = 32767
    start = case.traffic(start, 60) + 22
    case.noise = 150
    start = case.traffic(start, 20) + 22

    # errors just under the top of the 8-bit range, with a weak set so that the estimate stays small
    edge = case.write_beam(start, 0, [(w[0] // 64, w[1] // 64) for w in cached_beam(0)])
    edge = case.write_beam(edge, 1, [(w[0] // 64, w[1] // 64) for w in cached_beam(1)])
    edge = case.lut_write(edge, 0x18, lut_exact(0))
    edge = case.step(edge, 8)
    edge = case.beam(edge, 0x18)
    case.rx_level = 24512
    case.noise = 20
    start = case.traffic(edge + 40, 40) + 22

    # step 0 with rx at either rail and tx at its rails, so that e8, x8, the subtraction and the
    # update all saturate
    case.step(start - 8, 0)
    case.tx_level = 4000
    case.rx_level = 32767
    start = case.traffic(start, 16) + 22
    case.rx_level = -32768
    start = case.traffic(start, 16) + 22
    case.tx_level = 500
    case.step(start - 8, 8)
    case.rx_level = None
    case.noise = 150
    case.beam(start - 10, 0x10)
    start = case.traffic(start + 30, 10) + 22

    # configuration edges: a packet ending two edges before an rx beat applies to it, one edge before does not
    for lead in (2, 1):
        rx_edge = start + 22
        case.enable(rx_edge - lead, 0x3 if lead == 2 else 0x6, 1, 1)
        start = case.traffic(rx_edge, 4) + 22
        rx_edge = start + 22
        case.step(rx_edge - lead, 1 if lead == 2 else 6)
        start = case.traffic(rx_edge, 6) + 22
        rx_edge = start + 22
        case.beam(rx_edge - lead, 0x10 if lead == 2 else 0x12)
        start = case.traffic(rx_edge, 6) + 22
    case.enable(start - 6, 0xF, 1, 1)
    case.step(start - 4, 4)
    start = case.traffic(start, 6) + 22

    # overrun, underflow and overflow
    case.put_tx(start)
    case.put_rx(start)
    case.put_rx(start + 10)
    start = case.traffic(start + 40, 10) + 22
    start = case.traffic(start, 10, tx_pattern=lambda k: 0 if k < 4 else 1) + 40
    for n in range(6):
        case.put_tx(start + 3 * n)
    start = case.traffic(start + 40, 10) + 22
    edge = case.status_read(start + 20)

    # replacement and invalid lookup
    edge = case.beam(edge + 20, 0x12)
    edge = case.beam(edge + 2, 0x11)
    edge = case.beam(edge + 80, 0x17)
    edge = case.status_read(edge + 80)
    edge = case.work_read(edge + 12, 3)

    # counters that saturate: ten replacements and five dropped writes per switch
    edge += 40
    ids = [0x10, 0x11, 0x12, 0x13, 0x14]
    for n in range(26):
        command = edge
        for m in range(11):
            case.beam(command + m, ids[(n + m) % 5])
        for m in range(6):
            case.coef_write(command + 12 + 3 * m, 2, 1, m, 0x1000 * n + m, 0x2000 + m)
        edge = command + 34 + 6
    edge = case.status_read(edge + 40)
    edge = case.coef_read(edge + 12, 2, 1, 0)
    edge = case.status_read(edge + 20, clear=1)
    case.status_read(edge + 20)


def run_flood(case):
    words = {0x50: lut_exact(20), 0x51: lut_exact(21), 0x52: lut_between(20, 21, 0x6000)}
    edge = setup(case, case.ready, [20, 21], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 5)
    edge = case.beam(edge, 0x50)
    case.set_channel(edge + 36, words[0x50], 3)
    start = edge + 40
    end = case.traffic(start, 60)

    # COEF_READ flood: one waits for the switch, the others are dropped
    command = start + 300
    case.beam(command, 0x51)
    case.set_channel(command + 36, words[0x51], 4)
    case.coef_read(command + 2, 20, 0, 0)
    for n in range(4):
        case.coef_read(command + 8 + 6 * n, 20, 1, n)
    case.status_read(command + 80)

    # STATUS_READ flood behind a waiting COEF_READ
    command = start + 600
    case.beam(command, 0x52)
    case.set_channel(command + 36, words[0x52], 5)
    case.coef_read(command + 2, 21, 2, 2)
    for n in range(26):
        case.status_read(command + 3 + n)
    case.status_read(command + 90)

    # back-to-back status reads outside a switch
    for n in range(4):
        case.status_read(command + 140 + n)
    for n, address in enumerate((0x50, 0x51, 0x52)):
        case.lut_read(command + 200 + 12 * n, address)
    case.work_read(command + 240, 17)
    case.status_read(command + 260)
    case.traffic(end + 22, 40)


def run_cases(case):
    words = {0x60: lut_exact(12), 0x61: lut_between(12, 13, 0x4000), 0x62: lut_exact(13),
             0x63: sm.lut_word(7, 7, 0, 1, 0) ^ (1 << 29), 0x64: lut_exact(14)}
    edge = setup(case, case.ready, [12, 13, 14, 15], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)

    # (1) jitter between tx and rx at full rate
    edge = case.beam(edge, 0x61)
    case.set_channel(edge + 36, words[0x61], 1)
    start = case.traffic(edge + 40, 300, tx_lag=220) + 22
    start = case.traffic(start, 300, tx_lag=20) + 22

    # (2) a rejected interpolated write-back word, then visits of beam 12 that change nothing
    edge = case.lut_write(start, 0x61, sm.lut_word(6, 6, 0x4000, 1, 0))
    edge = case.lut_read(edge + 4, 0x61)
    case.step(edge + 2, 15)
    case.noise = 40
    start = edge + 40
    for visit in range(2):
        case.beam(start, 0x60)
        case.channel_next = (start + 36, cached_beam(12))
        start = case.traffic(start + 40, 40) + 22
        case.beam(start, 0x61)
        case.set_channel(start + 36, words[0x61], 10 + visit)
        start = case.traffic(start + 40, 40) + 22
    edge = case.read_beam(start, 12, spacing=9, rows=[0, 4, 7])
    edge = case.read_beam(edge, 13, spacing=9, rows=[0, 7], macros=[0, 3, 5])

    # (3) cache writes around a switch: before it, waiting behind it, and dropped
    case.noise = 150
    edge = case.step(edge + 4, 4)
    edge = case.beam(edge, 0x60)
    case.set_channel(edge + 36, words[0x60], 12)
    start = case.traffic(edge + 40, 40) + 22
    case.coef_write(start, 12, 2, 3, 0x11112222, 0x33334444)
    command = start + 4
    case.beam(command, 0x62)
    case.set_channel(command + 36, words[0x62], 13)
    case.coef_write(command + 2, 12, 3, 3, 0x55556666, 0x77778888)
    case.coef_write(command + 6, 12, 4, 3, 0x0000AAAA, 0x0000BBBB)
    start = case.traffic(command + 2, 10) + 22
    edge = case.coef_read(start + 10, 12, 2, 3)
    for macro in (3, 4, 5):
        edge = case.coef_read(edge + 8, 12, macro, 3)
    edge = case.status_read(edge + 12)

    # (4) invalid lookup: write-back still done, then pass-through and no later write-back
    edge = case.beam(edge + 10, 0x60)
    case.set_channel(edge + 36, words[0x60], 14)
    start = case.traffic(edge + 40, 40) + 22
    command = start
    case.beam(command, 0x63)
    start = case.traffic(command + 2, 30) + 22
    edge = case.work_read(start, 3)
    edge = case.work_read(edge + 9, 50)
    edge = case.read_beam(edge + 9, 12, spacing=9, rows=[1, 6])
    edge = case.read_beam(edge, 14, spacing=9, rows=[1], macros=[0, 5])
    edge = case.status_read(edge + 10)
    edge = case.beam(edge + 10, 0x64)
    case.set_channel(edge + 36, words[0x64], 15)
    start = case.traffic(edge + 40, 30) + 22
    edge = case.read_beam(start, 14, spacing=9, rows=[1], macros=[0, 5])

    # after reset the set is not valid, so WORK_READ gives zero although the banks keep their
    # taps, and the first switch writes nothing back
    start = case.traffic(edge + 40, 30) + 60
    ready = case.reset(start)
    edge = case.enable(ready, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.status_read(edge + 2)
    edge = case.work_read(edge + 9, 0)
    edge = case.work_read(edge + 9, 95)
    edge = case.beam(edge + 10, 0x62)
    case.set_channel(edge + 36, words[0x62], 16)
    start = case.traffic(edge + 40, 30) + 22
    edge = case.read_beam(start, 14, spacing=9, rows=[0, 1, 7])
    edge = case.status_read(edge + 10)

    # (5) cache accesses in packet order around queued and replaced switches, with LMS off so
    # that the active taps can be read back exactly
    edge = case.lut_write(edge + 20, 0x65, lut_exact(15))
    edge = case.enable(edge + 2, 0xF, 0, 1)
    marks = [0x0ACE0000 | n for n in range(12)]

    # a write after a queued command is not seen by its reload, and lands after it
    command = edge + 20
    case.beam(command, 0x60)
    case.beam(command + 12, 0x65)
    case.coef_write(command + 14, 15, 2, 4, marks[0], marks[1])
    case.work_read(command + 17, 12 * 4 + 2)
    case.work_read(command + 18, 12 * 4 + 8)
    case.set_channel(command + 36, words[0x60], 17)
    start = case.traffic(command + 2, 8) + 22
    edge = case.work_read(start, 12 * 4 + 2)
    edge = case.work_read(edge + 9, 12 * 4 + 8)
    edge = case.coef_read(edge + 9, 15, 2, 4)

    # a switch queued behind a full one writes nothing back, so a write to the outgoing beam
    # that runs between them stays
    command = edge + 20
    case.beam(command, 0x60)
    case.coef_write(command + 4, 12, 2, 5, marks[10], marks[11])
    case.beam(command + 12, 0x65)
    start = case.traffic(command + 2, 8) + 22
    edge = case.coef_read(start, 12, 2, 5)

    # a write held behind a full switch is seen by the reload of a switch queued after it
    command = edge + 20
    case.beam(command, 0x60)
    case.coef_write(command + 4, 15, 4, 5, marks[8], marks[9])
    case.beam(command + 12, 0x65)
    start = case.traffic(command + 2, 8) + 22
    edge = case.work_read(max(start, command + 80), 12 * 5 + 4)
    edge = case.work_read(edge + 9, 12 * 5 + 10)
    edge = case.coef_read(edge + 9, 15, 4, 5)

    # a write held behind a queued switch, then a write-back of that word by the full switch that
    # is commanded at the queued swap edge; only that switch writes back
    edge = case.enable(edge + 20, 0xF, 0, 0)
    command = edge + 20
    case.beam(command, 0x60)
    case.beam(command + 12, 0x62)
    case.coef_write(command + 14, 13, 1, 6, marks[2], marks[3])
    case.enable(command + 30, 0xF, 0, 1)
    case.beam(command + 44, 0x64)
    case.work_read(command + 60, 12 * 6 + 1)
    case.work_read(command + 61, 12 * 6 + 7)
    start = case.traffic(command + 2, 8) + 22
    edge = case.coef_read(start, 13, 1, 6)
    edge = case.coef_read(edge + 9, 13, 0, 6)

    # a write before the command that starts a switch is seen by the target that replaces it,
    # a write after that command is not
    edge = case.enable(edge + 20, 0xF, 0, 0)
    command = edge + 20
    case.coef_write(command - 5, 15, 0, 2, marks[4], marks[5])
    case.beam(command, 0x60)
    case.coef_write(command + 2, 15, 3, 1, marks[6], marks[7])
    case.beam(command + 6, 0x65)
    start = case.traffic(command + 2, 6) + 22
    for tap in (12 * 2 + 0, 12 * 2 + 6, 12 * 1 + 3, 12 * 1 + 9):
        edge = case.work_read(start, tap)
        start = edge + 9
    edge = case.coef_read(start, 15, 3, 1)
    edge = case.coef_read(edge + 9, 15, 0, 2)
    edge = case.status_read(edge + 12)

    # (6) receive buffer: three overrun beats behind a pass fill it, so later beats are lost
    # until the pass beat leaves it
    start = case.traffic(edge + 20, 10) + 60
    case.put_tx(start)
    for offset in (0, 1, 2, 3, 20, 30):
        case.put_rx(start + offset)
    start = case.traffic(start + 40, 10) + 22
    edge = case.status_read(start)

    # a beat that is close and finds the buffer full: its cx data is zero and it counts no overrun
    start = edge + 60
    for offset in range(5):
        case.put_rx(start + offset)
    start = case.traffic(start + 50, 6) + 22
    edge = case.status_read(start, clear=1)

    # two sticky bits that rise two edges apart: one error event carries both, or the second
    # bit gets an event of its own
    start = case.traffic(edge + 20, 4) + 22
    case.packet(start - 19, [sm.header(sm.OP_BEAM, 0x60, check=0x3)])
    case.put_rx(start - 17)
    edge = case.status_read(start + 10)

    # the entry of a kept beat at t0 is free again for a beat at t0 + 35 but not at t0 + 34, while
    # the beats at t0 + 1 to t0 + 3 hold the other three
    edge = case.status_read(edge + 20, clear=1)
    for late in ((35,), (34, 35)):
        start = case.traffic(edge + 20, 4) + 60
        case.put_tx(start)
        for offset in (0, 1, 2, 3) + late:
            case.put_rx(start + offset)
        start = case.traffic(start + 60, 6) + 22
        edge = case.status_read(start)

    # (7) a target with a bad lookup word that is replaced before its swap counts no
    # invalid_lookup, in a full and in a queued switch
    command = edge + 40
    case.beam(command, 0x63)
    case.beam(command + 5, 0x64)
    command += 60
    case.beam(command, 0x60)
    case.beam(command + 12, 0x63)
    case.beam(command + 20, 0x64)
    start = case.traffic(command + 2, 6) + 22
    case.status_read(start + 10)


def run_phase(case):
    words = {0x70: lut_exact(16), 0x71: lut_exact(17), 0x72: lut_exact(18)}
    edge = setup(case, case.ready, [16, 17, 18, 19], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 3)
    edge = case.beam(edge, 0x72)
    case.set_channel(edge + 36, words[0x72], 1)
    start = case.traffic(edge + 40, 8, rate=16 * 256, tx_lag=64) + 16
    ids = [0x70, 0x71]
    for phase in range(16):
        beam_id = ids[phase % 2]
        start = case.traffic(start, 6, rate=16 * 256, tx_lag=64)
        case.beam(start + phase, beam_id)
        case.set_channel(start + phase + 36, words[beam_id], 10 + phase)
        start = case.traffic(start + 16, 6, rate=16 * 256, tx_lag=64) + 16
        written = 18 if phase == 0 else 16 if phase % 2 == 1 else 17
        first = start
        for macro in range(6):
            for row in range(8):
                case.coef_read(first + 2 + 7 * (8 * macro + row), written, macro, row)
        start = case.traffic(start, 24, rate=16 * 256, tx_lag=64) + 16
        start = max(start, first + 2 + 7 * 48 + 4)
    case.status_read(start + 20)


def run_spacing(case):
    words = {0x80: lut_exact(22), 0x81: lut_exact(23), 0x82: lut_between(22, 23, 0x5555),
             0x83: lut_exact(24), 0x84: lut_exact(25)}
    edge = setup(case, case.ready, [22, 23, 24, 25], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0x84)
    case.set_channel(edge + 36, words[0x84], 1)
    start = case.traffic(edge + 40, 6, rate=22 * 256) + 22

    scenarios = [[0, 1], [0, 10], [0, 11], [0, 12], [0, 16], [0, 20], [0, 24], [0, 30],
                 [0, 11, 12], [0, 1, 2], [0, 12, 32], [0, 31, 41], [0, 33], [0, 34], [0, 12, 44]]
    rotation = [0x80, 0x81, 0x82, 0x83, 0x84]
    rep = 0
    active = 0x84
    for number, offsets in enumerate(scenarios):
        serve = swap_edges(offsets)
        for role in range(len(offsets)):
            for shift in (-1, 0):
                ids = []
                while len(ids) < len(offsets):
                    candidate = rotation[rep % 5]
                    rep += 1
                    if candidate != active and (not ids or candidate != ids[-1]):
                        ids.append(candidate)
                active = ids[-1]
                command = start + 30
                probe_edge = command + serve[role] + shift
                for offset, beam_id in zip(offsets, ids):
                    case.beam(command + offset, beam_id)
                case.set_channel(command + 36, words[ids[-1]], 20 + rep)
                probes = [(number * 4 + r, command + offsets[r])
                          for r in range(len(offsets)) if serve[r] == serve[role]]
                first = probe_edge - 3 * 22
                start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
                start = max(start, command + max(serve) + 12)

    # Switches queued behind a queued one. In the first scenario a cache write ends at 42, after
    # the command at 32 and before the one at 50, whose switches both reload the written beam.
    # The written taps are the cached ones negated. The write goes to the last row that the switch
    # at 32 reads where a beat of the repetition uses that switch's set, so that a write that
    # lands early shows, and to the first row that the switch at 50 reads elsewhere. In the second
    # scenario a full switch is commanded at the swap edge of the switch at 32.
    behind_queued = [
        ([0, 11, 32, 50], [(0x83, 0x84, 0x80, 0x82, 22), (0x84, 0x83, 0x82, 0x81, 23)]),
        ([0, 11, 32, 60], [(0x80, 0x81, 0x83, 0x84, None), (0x81, 0x80, 0x84, 0x83, None)]),
    ]
    for number, (offsets, choices) in enumerate(behind_queued, start=len(scenarios)):
        serve = swap_edges(offsets)
        for role in range(len(offsets)):
            for shift in (-1, 0):
                *ids, written = choices[shift + 1]
                command = start + 30
                probe_edge = command + serve[role] + shift
                for offset, beam_id in zip(offsets, ids):
                    case.beam(command + offset, beam_id)
                first = probe_edge - 3 * 22
                if written is not None:
                    beats = [first + 22 * k - command for k in range(7)]
                    row = 7 if any(serve[2] <= b < serve[3] for b in beats) else 0
                    taps = cached_beam(written)
                    low, high = (sm.tap_pack((-taps[t][0], -taps[t][1])) for t in sm.row_taps(0, row))
                    case.coef_write(command + 40, written, 0, row, low, high)
                    case.coef_read(command + max(serve) + 10, written, 0, row)
                case.set_channel(command + 36, words[ids[-1]], 20 + number * 8 + 2 * role + shift)
                probes = [(number * 4 + r, command + offsets[r])
                          for r in range(len(offsets)) if serve[r] == serve[role]]
                start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
                start = max(start, command + max(serve) + 24)
    case.status_read(start + 20)


def run_late_lookup(case):
    """A second BEAM command 7, 9 and 8 edges after the one that starts a full switch."""
    words = {0x80: lut_exact(22), 0x81: lut_exact(23), 0x83: lut_exact(24), 0x84: lut_exact(25)}
    edge = setup(case, case.ready, [22, 23, 24, 25], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0x84)
    case.set_channel(edge + 36, words[0x84], 1)
    start = case.traffic(edge + 40, 6, rate=22 * 256) + 22

    # At 8 edges the replacing lookup lands in the edge in which the reload starts.
    rotation = [0x80, 0x81, 0x83, 0x84]
    rep = 0
    active = 0x84
    for number, offsets in enumerate([[0, 7], [0, 9], [0, 8]]):
        serve = swap_edges(offsets)
        ids = []
        while len(ids) < len(offsets):
            candidate = rotation[rep % 4]
            rep += 1
            if candidate != active and (not ids or candidate != ids[-1]):
                ids.append(candidate)
        active = ids[-1]
        command = start + 30
        probe_edge = command + serve[-1]
        for offset, beam_id in zip(offsets, ids):
            case.beam(command + offset, beam_id)
        case.set_channel(command + 36, words[ids[-1]], 20 + rep)
        probes = [(number * 4 + r, command + offsets[r]) for r in range(len(offsets)) if serve[r] == serve[-1]]
        first = probe_edge - 3 * 22
        start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
        start = max(start, command + max(serve) + 12)
        case.work_read(start, 47)
        start += 30
    case.status_read(start + 20)


def swap_edges(offsets):
    """Swap edge of the set that serves each command, relative to the first."""
    started = []
    serving = []
    for offset in offsets:
        running = [s for s in started if s["swap"] > offset]
        queued = [s for s in running if s["kind"] == "queued"]
        if not running:
            switch = {"kind": "full", "start": offset, "swap": offset + 34}
            started.append(switch)
        elif not queued and offset <= running[0]["start"] + 10:
            switch = running[0]
        elif queued and offset + 6 <= queued[-1]["swap"] - 7:
            switch = queued[-1]
        else:
            previous = running[-1]
            gap = 16 if previous["kind"] == "queued" else 10
            switch = {"kind": "queued", "start": offset, "swap": max(previous["swap"] + gap, offset + 13)}
            started.append(switch)
        serving.append(switch)
    return [s["swap"] for s in serving]


# SWEEPS
# A second command at every edge after the command of a full switch, and a third after the command
# of a queued one, then cache and lookup accesses at every edge around a switch. Offset 0 is the
# switch alone, because the cfg port takes one beat per edge.

SWEEP_WORDS = {0x80: lut_exact(22), 0x81: lut_exact(23), 0x82: lut_between(22, 23, 0x5555),
               0x83: lut_exact(24), 0x84: lut_exact(25)}


def sweep_start(case):
    edge = setup(case, case.ready, [22, 23, 24, 25], SWEEP_WORDS)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0x84)
    case.set_channel(edge + 36, SWEEP_WORDS[0x84], 1)
    return case.traffic(edge + 40, 6, rate=22 * 256) + 22


def command_sweep(case, scenarios, probed):
    """Each scenario twice per swap edge that serves a probed command: rx beats at that edge, then
    one edge earlier, so that both sides of every swap are checked against the model."""
    start = sweep_start(case)
    rotation = [0x80, 0x81, 0x82, 0x83]
    rep = 0
    active = 0x84
    begin = start
    for number, (label, offsets) in enumerate(scenarios):
        serve = swap_edges(offsets)
        roles = [r for r in probed if r < len(offsets)]
        for swap in sorted({serve[r] for r in roles}):
            for shift in (0, -1):
                ids = []
                while len(ids) < len(offsets):
                    candidate = rotation[rep % len(rotation)]
                    rep += 1
                    if candidate != active and (not ids or candidate != ids[-1]):
                        ids.append(candidate)
                active = ids[-1]
                command = start + 30
                probe_edge = command + swap + shift
                for offset, beam_id in zip(offsets, ids):
                    case.beam(command + offset, beam_id)
                case.set_channel(command + 36, SWEEP_WORDS[ids[-1]], 100 + rep)
                probes = [(2 * number + roles.index(r), command + offsets[r]) for r in roles if serve[r] == swap]
                first = probe_edge - 3 * 22
                start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
                start = max(start, command + max(serve) + 12)
                case.scenarios.append((f"offset {label} swap {swap}{shift:+d}", begin, start))
                begin = start

                # Each repetition ends on a fresh set of beam 25, loaded with write-back off, so that
                # a wrong set stays out of the cache and the next repetition does not inherit it.
                edge = case.enable(start, 0xF, 1, 0)
                case.beam(edge + 2, 0x84)
                case.set_channel(edge + 2 + 36, SWEEP_WORDS[0x84], 100 + rep)
                case.enable(edge + 40, 0xF, 1, 1)
                start = edge + 44
                active = 0x84
    case.status_read(start + 20)


def run_sweep_full(case):
    scenarios = [(0, [0])] + [(k, [0, k]) for k in range(1, 41)]
    command_sweep(case, scenarios, probed=[0, 1])


def run_sweep_queued(case, queued=11):
    scenarios = [(0, [0, queued])] + [(k, [0, queued, queued + k]) for k in range(1, 41)]
    command_sweep(case, scenarios, probed=[1, 2])


def access_row(offset):
    """The row that the switch has in hand at that offset, so that an access meets each step."""
    if offset < 15:
        return offset % 8
    return min(7, (offset - 15) // 2)


def run_sweep_access(case):
    start = sweep_start(case)
    beams = {0x80: 22, 0x81: 23, 0x84: 25}
    active = 0x84
    number = 0

    def other(beam_id):
        return 0x81 if beam_id == 0x80 else 0x80

    # A COEF_WRITE or COEF_READ of the outgoing, the incoming or an unrelated beam that ends at each
    # edge from four before the BEAM command of a full switch to two after its swap, and the same
    # around a command that is queued 11 edges behind a full switch. The written taps are the cached
    # ones negated and marked, so that a reload that takes them shows in cx.
    for queued in (False, True):
        for opcode in (sm.OP_COEF_WRITE, sm.OP_COEF_READ):
            for target in ("outgoing", "incoming", "unrelated"):
                for offset in range(-8 if queued else -4, 37):
                    beats = 3 if opcode == sm.OP_COEF_WRITE else 1
                    if offset - beats < 0 <= offset:
                        continue
                    command = start + 50
                    if queued:
                        first_id = other(active)
                        beam_id = other(first_id)
                        outgoing = beams[first_id]
                        case.beam(command - 11, first_id)
                    else:
                        beam_id = other(active)
                        outgoing = beams[active]
                    case.beam(command, beam_id)
                    case.set_channel(command + 36, SWEEP_WORDS[beam_id], 300 + number)
                    beam = {"outgoing": outgoing, "incoming": beams[beam_id], "unrelated": 24 + (offset & 1)}[target]
                    macro = offset % 6
                    row = access_row(offset)
                    if opcode == sm.OP_COEF_WRITE:
                        taps = cached_beam(beam)
                        low, high = (sm.tap_pack((-taps[t][0] + number, -taps[t][1] - number))
                                     for t in sm.row_taps(macro, row))
                        case.coef_write(command + offset - 2, beam, macro, row, low, high)
                        case.coef_read(command + 70, beam, macro, row)
                    else:
                        case.coef_read(command + offset, beam, macro, row)
                    start = case.traffic(command - 44, 9, rate=22 * 256) + 22
                    kind = "write" if opcode == sm.OP_COEF_WRITE else "read"
                    switch = "queued" if queued else "full"
                    case.scenarios.append((f"{switch} {kind} {target} {offset:+d}", command - 50, start))
                    active = beam_id
                    number += 1

    # LUT_WRITE of the commanded beam ID, and LUT_READ, at each edge around the command. The word
    # alternates between two cached beams, so the set shows which word the switch took.
    words = [lut_exact(24), lut_exact(25)]
    current = 0
    edge = case.lut_write(start + 10, 0x85, words[current])
    start = edge + 20
    for opcode in (sm.OP_LUT_WRITE, sm.OP_LUT_READ):
        for offset in list(range(-6, 0)) + list(range(1, 13)):
            beats = 2 if opcode == sm.OP_LUT_WRITE else 1
            if offset - beats < 0 <= offset:
                continue
            command = start + 50
            case.beam(command, 0x85)
            taken = current
            if opcode == sm.OP_LUT_WRITE:
                current = 1 - current
                case.lut_write(command + offset - 1, 0x85, words[current])
                if offset < 0:
                    taken = current
            else:
                case.lut_read(command + offset, 0x85)
            case.set_channel(command + 36, words[taken], 300 + number)
            start = case.traffic(command - 44, 9, rate=22 * 256) + 22
            kind = "write" if opcode == sm.OP_LUT_WRITE else "read"
            case.scenarios.append((f"lookup {kind} {offset:+d}", command - 50, start))
            number += 1
    case.status_read(start + 20)


# Runs that try to break the late-lookup fix. Each scenario lists (offset, beam ID) pairs from the
# command that starts a full switch, and runs once for every swap edge that serves one of its
# commands, with a probe at the edge before the swap and at the swap itself.

REVIEW_WORDS = {
    0xB0: lut_exact(22),
    0xB1: lut_exact(23),
    0xB2: lut_between(22, 23, 0x5555),
    0xB3: lut_between(24, 25, 0x2000),
    0xB4: lut_exact(24),
    0xB5: lut_between(22, 25, 0x6000),
    0xB6: lut_between(22, 23, 0x1000),
    0xB7: lut_exact(25),
    0xBC: sm.lut_word(11, 12, 0x3000, 0, 0, valid=0),
    0xBD: lut_exact(24) ^ (1 << 29),
    0xBE: sm.lut_word(11, 11, 0x9000, 0, 0),
}
REVIEW_BRIDGE = (0xB0, 0xB7)


def review_setup(case):
    edge = setup(case, case.ready, [22, 23, 24, 25], REVIEW_WORDS)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0xB4)
    case.set_channel(edge + 36, REVIEW_WORDS[0xB4], 1)
    return case.traffic(edge + 40, 6, rate=22 * 256) + 22, 0xB4


def review_bridge(case, start, active, next_set):
    """A full switch to a good beam that the probes can tell from the active set and the next one."""
    words = REVIEW_WORDS
    if words[next_set] != words[active] and (sm.lut_good(words[next_set]) or sm.lut_good(words[active])):
        return start, active
    bridge = next(b for b in REVIEW_BRIDGE if words[b] not in (words[active], words[next_set]))
    case.beam(start, bridge)
    case.set_channel(start + 36, words[bridge], 200 + start % 50)
    start = case.traffic(start + 40, 3, rate=22 * 256) + 22
    return start, bridge


def review_scenarios(case, scenarios, start, active, taps=(0, 47, 95)):
    group = 0
    for scenario in scenarios:
        offsets = [offset for offset, _ in scenario]
        ids = [beam_id for _, beam_id in scenario]
        serve = swap_edges(offsets)
        next_set = [beam_id for beam_id, edge in zip(ids, serve) if edge == min(serve)][-1]
        for served in sorted(set(serve)):
            for shift in (-1, 0):
                start, active = review_bridge(case, start, active, next_set)
                command = start + 30
                probe_edge = command + served + shift
                for offset, beam_id in scenario:
                    case.beam(command + offset, beam_id)
                case.set_channel(command + 36, REVIEW_WORDS[ids[-1]], 20 + group)
                probes = [(group % 128, command + offsets[r]) for r in range(len(offsets)) if serve[r] == served]
                first = probe_edge - 3 * 22
                start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
                start = max(start, command + max(serve) + 12)
                for tap in taps:
                    case.work_read(start, tap)
                    start += 10
                start += 20
                active = ids[-1]
                group += 1
    case.status_read(start + 20)


def run_review_spacing(case):
    """Second commands 6 to 11 edges after a full switch's, with lookups that differ in slot or weight."""
    start, active = review_setup(case)
    scenarios = [[(0, 0xB2), (second, 0xB3)] for second in range(6, 12)]
    scenarios += [[(0, 0xB3), (second, 0xB5)] for second in (7, 8, 9)]
    # same slots, weight alone differs
    scenarios += [[(0, 0xB2), (8, 0xB6)], [(0, 0xB6), (8, 0xB2)]]
    # the replacement reloads beam 22 in the switch that writes the active set back to it
    scenarios += [[(0, 0xB3), (8, 0xB0)], [(0, 0xB7), (8, 0xB2)]]
    scenarios += [[(0, 0xB1), (8, 0xB5)], [(0, 0xB2), (8, 0xB5)]]
    review_scenarios(case, scenarios, start, active)


def run_review_third(case):
    """A third command around a second one at S + 8: replacing it, queued behind, at the swap."""
    start, active = review_setup(case)
    scenarios = [
        [(0, 0xB2), (8, 0xB3), (9, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (10, 0xB5)],
        [(0, 0xB2), (7, 0xB3), (8, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (11, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (12, 0xB6)],
        [(0, 0xB2), (8, 0xB3), (11, 0xB5), (12, 0xB6)],
        [(0, 0xB2), (8, 0xB3), (11, 0xB5), (31, 0xB6)],
        [(0, 0xB2), (8, 0xB3), (11, 0xB5), (32, 0xB6)],
        [(0, 0xB2), (8, 0xB3), (32, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (33, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (34, 0xB5)],
        [(0, 0xB2), (8, 0xB3), (34, 0xB5), (42, 0xB6)],
    ]
    review_scenarios(case, scenarios, start, active)


def run_review_queued(case):
    """Reload-only switches with replacements, up to the last edge before their reads start."""
    start, active = review_setup(case)
    scenarios = [
        [(0, 0xB2), (11, 0xB3), (17, 0xB5)],
        [(0, 0xB2), (11, 0xB3), (30, 0xB5)],
        [(0, 0xB2), (11, 0xB3), (31, 0xB5)],
        [(0, 0xB2), (11, 0xB3), (32, 0xB5)],
        [(0, 0xB2), (20, 0xB3), (31, 0xB6)],
        [(0, 0xB2), (11, 0xB3), (31, 0xB5), (32, 0xB6)],
        [(0, 0xB2), (11, 0xB3), (32, 0xB5), (47, 0xB6)],
        [(0, 0xB2), (11, 0xB3), (32, 0xB5), (48, 0xB6)],
        [(0, 0xB2), (12, 0xB3), (32, 0xB5), (47, 0xB6), (48, 0xB7)],
        [(0, 0xB2), (8, 0xB3), (11, 0xB5), (31, 0xB6), (32, 0xB7), (48, 0xB1)],
    ]
    review_scenarios(case, scenarios, start, active)


def run_review_invalid(case):
    """Lookups that are not good at S + 8, and good ones that replace them, in full and queued switches."""
    start, active = review_setup(case)
    scenarios = [
        [(0, 0xB2), (8, 0xBC)],
        [(0, 0xB2), (8, 0xBD)],
        [(0, 0xB2), (8, 0xBE)],
        [(0, 0xBC), (8, 0xB3)],
        [(0, 0xBD), (8, 0xB5)],
        [(0, 0xBE), (8, 0xB6)],
        [(0, 0xBC), (7, 0xB3)],
        [(0, 0xBC), (9, 0xB3)],
        [(0, 0xB2), (8, 0xBC), (9, 0xB3)],
        [(0, 0xBC), (8, 0xB3), (10, 0xBD)],
        [(0, 0xB2), (8, 0xBC), (11, 0xB3)],
        [(0, 0xB2), (11, 0xBC), (31, 0xB3)],
        [(0, 0xB2), (11, 0xB3), (31, 0xBD)],
    ]
    review_scenarios(case, scenarios, start, active)


def run_review_reset(case):
    """A reset in each edge of a switch whose target is replaced at S + 8, then the same pair at once."""
    start, active = review_setup(case)
    words = REVIEW_WORDS
    for phase in range(-2, 38):
        # no write-back, so that a reset cannot leave a cached beam undefined
        edge = case.enable(start, 0xF, 1, 0)
        command = edge + 10
        case.beam(command, 0xB2)
        case.beam(command + 8, 0xB3)
        ready = case.reset(command + phase)

        # the first edge after the release takes a command, or a cache read ahead of one
        if phase % 2:
            edge = case.coef_read(ready, 23, phase % 6, phase % 8) + 1
        else:
            edge = ready
        case.beam(edge, 0xB5)
        case.beam(edge + 8, 0xB6)
        case.set_channel(edge + 36, words[0xB6], 300 + phase)
        probes = [(phase + 2, edge), (phase + 2, edge + 8)]
        probe_edge = edge + 34 - (phase % 2)
        first = probe_edge - 3 * 22
        start = case.traffic(first, 7, rate=22 * 256, probes={probe_edge: probes}) + 22
        case.work_read(start, 47)
        start += 40
    case.status_read(start + 20)



def run_review_reset_event(case):
    """A reset 0 to 4 edges after a replacing command whose beam_replaced raise is the first since a clear."""
    start, active = review_setup(case)
    words = REVIEW_WORDS
    for phase in range(8, 13):
        edge = case.status_read(start, clear=1)
        edge = case.enable(edge + 60, 0xF, 1, 0)
        command = edge + 10
        case.beam(command, 0xB2)
        case.beam(command + 8, 0xB3)
        ready = case.reset(command + phase)
        case.beam(ready, 0xB5)
        case.beam(ready + 8, 0xB6)
        case.set_channel(ready + 36, words[0xB6], 400 + phase)
        start = case.traffic(ready + 40, 4, rate=22 * 256) + 40
        case.work_read(start, 47)
        start += 40
    case.status_read(start + 20)

# Runs that try to break the fix of a command one edge before a queued swap. Offsets count from
# the command of a full switch, which swaps at 34. A command at 11 queues a reload-only switch that
# swaps at 44, and one at 32 queues a second that swaps at 60.

def run_review2_swap(case):
    """A command at each edge from three before to two after the swap of a full switch, of a
    reload-only switch behind it, of one behind that, and of one queued with the minimum count."""
    start, active = review_setup(case)
    scenarios = [[(0, 0xB2), (34 + k, 0xB3)] for k in range(-3, 3)]
    scenarios += [[(0, 0xB2), (11, 0xB3), (44 + k, 0xB5)] for k in range(-3, 3)]
    scenarios += [[(0, 0xB2), (11, 0xB3), (32, 0xB5), (60 + k, 0xB6)] for k in range(-3, 3)]
    # queued one edge before the full swap, so that it swaps at 46
    scenarios += [[(0, 0xB2), (33, 0xB3), (46 + k, 0xB5)] for k in range(-3, 3)]
    # one edge before each of two queued swaps in a row
    scenarios += [[(0, 0xB2), (11, 0xB3), (43, 0xB5), (59, 0xB6)],
                  [(0, 0xB2), (11, 0xB3), (43, 0xB5), (59, 0xB6), (75, 0xB7)]]
    review_scenarios(case, scenarios, start, active)


def run_review2_fourth(case):
    """A command after the one at 43, replacing it up to 47 and queued behind it from 48, and
    lookups that are not good in the queued switches."""
    start, active = review_setup(case)
    scenarios = [[(0, 0xB2), (11, 0xB3), (43, 0xB5), (43 + k, 0xB6)] for k in range(1, 7)]
    scenarios += [[(0, 0xB2), (11, 0xB3), (32, 0xB5), (59, 0xB6), (59 + k, 0xB7)] for k in (1, 3, 4, 5)]
    scenarios += [
        [(0, 0xB2), (11, 0xB3), (43, 0xBC)],
        [(0, 0xB2), (11, 0xB3), (43, 0xBD), (47, 0xB5)],
        [(0, 0xB2), (11, 0xB3), (43, 0xB5), (47, 0xBE)],
        [(0, 0xB2), (11, 0xBC), (43, 0xB5)],
        [(0, 0xB2), (11, 0xB3), (43, 0xBC), (48, 0xB5)],
        [(0, 0xB2), (11, 0xBD), (43, 0xB5), (59, 0xBE)],
        [(0, 0xBC), (11, 0xB3), (43, 0xB5)],
    ]
    review_scenarios(case, scenarios, start, active)


def run_review2_access(case, fourth=False):
    """A COEF_WRITE or COEF_READ ending at each edge from the queued command at 11 to past the swap
    at 60 of the switch queued at 43, to the beam that each of the three switches loads, the one
    written back and one that nothing uses; or, with fourth, behind a fourth command at 48."""
    start, active = review_setup(case)
    words = REVIEW_WORDS
    beams = {0xB0: 22, 0xB1: 23, 0xB4: 24, 0xB7: 25}
    number = 0
    offsets = [12, 16, 20, 24, 28, 32, 36] + list(range(38, 66))
    for opcode in (sm.OP_COEF_WRITE, sm.OP_COEF_READ) if not fourth else ():
        for target in ("outgoing", "full", "queued", "last", "unrelated"):
            for offset in offsets:
                beats = 3 if opcode == sm.OP_COEF_WRITE else 1
                if any(offset - beats < edge <= offset for edge in (0, 11, 43)):
                    continue
                command = start + 50
                ids = [b for b in beams if b != active][number % 3:] + [b for b in beams if b != active][:number % 3]
                for edge, beam_id in zip((0, 11, 43), ids):
                    case.beam(command + edge, beam_id)
                case.set_channel(command + 60, words[ids[2]], 500 + number)
                loaded = {"outgoing": beams[active], "full": beams[ids[0]], "queued": beams[ids[1]],
                          "last": beams[ids[2]], "unrelated": 26 + (offset & 1)}
                beam = loaded[target]
                macro = offset % 6
                row = offset % 8
                if opcode == sm.OP_COEF_WRITE:
                    taps = cached_beam(beam)
                    low, high = (sm.tap_pack((-taps[t][0] + number, -taps[t][1] - number))
                                 for t in sm.row_taps(macro, row))
                    case.coef_write(command + offset - 2, beam, macro, row, low, high)
                    case.coef_read(command + 110, beam, macro, row)
                else:
                    case.coef_read(command + offset, beam, macro, row)
                start = case.traffic(command - 20, 10, rate=22 * 256) + 22
                start = max(start, command + 130)
                kind = "write" if opcode == sm.OP_COEF_WRITE else "read"
                case.scenarios.append((f"{kind} {target} {offset:+d}", command - 50, start))
                active = ids[2]
                number += 1

    # A fourth command at 48 queues behind the one at 43, so that an access sent after it waits
    # for three switches, the first of which ends its reads at 55.
    for opcode in (sm.OP_COEF_WRITE, sm.OP_COEF_READ) if fourth else ():
        for target in ("last", "fourth"):
            for offset in range(49, 61):
                beats = 3 if opcode == sm.OP_COEF_WRITE else 1
                if offset - beats < 48:
                    continue
                command = start + 50
                ids = [b for b in beams if b != active][number % 3:] + [b for b in beams if b != active][:number % 3]
                ids.append(ids[0])
                for edge, beam_id in zip((0, 11, 43, 48), ids):
                    case.beam(command + edge, beam_id)
                case.set_channel(command + 76, words[ids[3]], 500 + number)
                beam = beams[ids[2]] if target == "last" else beams[ids[3]]
                macro = offset % 6
                row = offset % 8
                if opcode == sm.OP_COEF_WRITE:
                    taps = cached_beam(beam)
                    low, high = (sm.tap_pack((-taps[t][0] + number, -taps[t][1] - number))
                                 for t in sm.row_taps(macro, row))
                    case.coef_write(command + offset - 2, beam, macro, row, low, high)
                    case.coef_read(command + 130, beam, macro, row)
                else:
                    case.coef_read(command + offset, beam, macro, row)
                start = case.traffic(command - 20, 11, rate=22 * 256) + 22
                start = max(start, command + 150)
                kind = "write" if opcode == sm.OP_COEF_WRITE else "read"
                case.scenarios.append((f"{kind} {target} behind four {offset:+d}", command - 50, start))
                active = ids[3]
                number += 1
    case.status_read(start + 20)


def run_review2_reset(case):
    """A reset at each edge from three before the queued swap at 44 to two after the swap at 60 of
    the switch queued at 43, then the same three commands from the first edge after the release,
    or from one edge later behind a COEF_READ."""
    start, active = review_setup(case)
    words = REVIEW_WORDS
    for phase in range(41, 63):
        # no write-back, so that a reset cannot leave a cached beam undefined
        edge = case.enable(start, 0xF, 1, 0)
        command = edge + 10
        for offset, beam_id in ((0, 0xB2), (11, 0xB3), (43, 0xB5)):
            if offset < phase:
                case.beam(command + offset, beam_id)
        ready = case.reset(command + phase)

        if phase % 2:
            edge = case.coef_read(ready, 23, phase % 6, phase % 8) + 1
        else:
            edge = ready
        for offset, beam_id in ((0, 0xB6), (11, 0xB7), (43, 0xB0)):
            case.beam(edge + offset, beam_id)
        case.set_channel(edge + 60, words[0xB0], 600 + phase)
        probes = [(phase, edge + 43)]
        probe_edge = edge + 60 - (phase % 2)
        start = case.traffic(probe_edge - 44, 5, rate=22 * 256, probes={probe_edge: probes}) + 22
        case.work_read(start, 47)
        start += 40
    case.status_read(start + 20)


def run_reset(case):
    words = {0x90: lut_exact(26), 0x91: lut_exact(27, wb_en=0), 0x92: lut_exact(28)}
    edge = setup(case, case.ready, [26, 27, 28, 29], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0x91)
    case.set_channel(edge + 36, words[0x91], 1)
    start = case.traffic(edge + 40, 6, rate=40 * 256) + 40

    # a reset in each edge of a pass
    for phase in range(16):
        start = case.traffic(start, 3, rate=40 * 256)
        ready = case.reset(start + phase)
        edge = case.enable(ready, 0xF, 1, 1)
        edge = case.step(edge, 4)
        edge = case.beam(edge, 0x91)
        start = case.traffic(ready + 1, 8, rate=30 * 256) + 40
        case.status_read(start - 20)

    # a reset in each edge of a switch that writes beam 26 back, from two edges before the BEAM
    # packet to three edges after the swap; the state after the release is read back where the
    # reset meets the packet or the swap
    for phase in range(-2, 38):
        edge = case.enable(start, 0xF, 1, 1)
        edge = case.beam(edge, 0x90)
        start = case.traffic(edge + 10, 6, rate=22 * 256) + 40
        command = start
        case.beam(command, 0x92)
        case.traffic(command + (2 if phase < 36 else 6), 3, rate=22 * 256)
        ready = case.reset(command + phase)
        if phase <= 2 or phase >= 32:
            ready = case.status_read(ready) + 1
        edge = case.write_beam(ready, 26)
        edge = case.enable(edge, 0xF, 1, 1)
        edge = case.beam(edge, 0x91)
        start = case.traffic(max(ready + 40, command + 70), 12, rate=22 * 256) + 22
        start = max(start, edge + 40)
        start = case.traffic(start, 4, rate=22 * 256) + 40
    case.status_read(start + 20)


def run_packet_reset(case):
    words = {0xA0: lut_exact(30), 0xA1: lut_exact(31)}
    edge = setup(case, case.ready, [30, 31], words)
    edge = case.lut_read(edge + 4, 0xA0)
    cut_packets = [
        [sm.header(sm.OP_LUT_WRITE, 0xA0), lut_exact(4)],
        [sm.header(sm.OP_COEF_WRITE, Case.coef_arg(30, 2, 5)), 0x0BAD0BAD, 0x0BAD0BAD],
    ]
    start = edge + 20
    for beats in cut_packets:
        for cut in range(len(beats)):
            low = start + cut + 2
            for n, beat in enumerate(beats):
                edge_n = low - cut + n
                if n == len(beats) - 1 and edge_n < low + 3:
                    edge_n = low + 3
                case.cfg_busy.add(edge_n)
                case.stim.put(edge_n, "cfg", (beat, int(n == len(beats) - 1)))
            ready = case.reset(low)
            case.lut_read(ready - 1, 0xA1)
            edge = case.status_read(ready)
            if cut > 0:
                for n, beat in enumerate(beats[cut:]):
                    last = cut + n == len(beats) - 1
                    case.cfg_busy.add(edge + 8 + n)
                    case.stim.put(edge + 8 + n, "cfg", (beat, int(last)))
            edge = case.status_read(edge + 20)
            edge = case.lut_read(edge + 12, 0xA0)
            edge = case.coef_read(edge + 10, 30, 2, 5)
            start = edge + 40
    case.status_read(start)


def run_tx_gaps(case):
    words = {0xB0: lut_exact(32), 0xB1: lut_between(32, 33, 0x1800)}
    edge = setup(case, case.ready, [32, 33], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0xB1)
    case.set_channel(edge + 36, words[0xB1], 1)
    start = case.traffic(edge + 40, 200) + 22

    # tx silent for a stretch while rx runs
    start = case.traffic(start, 300, tx_pattern=lambda k: 0) + 22
    start = case.traffic(start, 200) + 22
    edge = case.status_read(start)

    # tx beats missing and doubled
    missing = lambda k: 0 if k % 37 == 5 else 1
    doubled = lambda k: 2 if k % 41 == 7 else 1
    start = case.traffic(edge + 20, 200, tx_pattern=missing) + 22
    start = case.traffic(start, 200, tx_pattern=doubled) + 22
    start = case.traffic(start, 200, tx_lag=250) + 22
    case.status_read(start + 20)


def run_gating(case):
    words = {0xC0: lut_exact(4, wb_en=0), 0xC1: lut_exact(5, wb_en=0), 0xC2: lut_between(4, 5, 0x4000),
             0xC3: lut_exact(6, wb_en=0)}
    edge = setup(case, case.ready, [4, 5, 6, 7], words)

    # unit gates closed for 100 edges after a reset, then a switch and traffic from the first pass
    ready = case.reset(edge + 20)
    command = ready + 100
    case.beam(command, 0xC0)
    case.set_channel(command + 36, words[0xC0], 1)
    start = case.traffic(command + 1, 30) + 22

    # every enable pattern at the 16-edge spacing with LMS on, then every tap read back
    for number, streams in enumerate((0x0, 0x1, 0x8, 0x3, 0xC, 0xA, 0xF)):
        case.enable(start - 10, streams, 1, 0)
        case.step(start - 8, 4)
        start = case.traffic(start, 50, rate=16 * 256, tx_lag=96) + 40
        edge = start
        for tap in range(sm.TAPS):
            edge = case.work_read(edge, tap) + 9
        start = edge + 40

    # ENABLE packets that end at each edge from t - 2 to t + 20 of a pass, clearing and setting stream 3
    streams = 0xF
    case.enable(start - 10, streams, 1, 0)
    start += 22
    for offset in range(-2, 21):
        for target in (0x7, 0xF):
            case.enable(start + offset, target, 1, 0)
            start = case.traffic(start, 3) + 22
    start += 40

    # one pass of each last slot, each followed by 200 idle edges
    for streams in (0x0, 0x1, 0x2, 0x4, 0x8):
        case.enable(start - 10, streams, 1, 0)
        start = case.traffic(start, 1) + 200

    # full and queued switches with rx stopped, every tap read back, then stream 3 alone
    case.enable(start, 0xF, 0, 0)
    command = start + 10
    case.beam(command, 0xC2)
    case.beam(command + 11, 0xC1)
    edge = command + 100
    for tap in range(sm.TAPS):
        edge = case.work_read(edge, tap) + 9
    case.set_channel(command + 36, words[0xC1], 2)
    case.enable(edge + 10, 0x8, 0, 0)
    start = case.traffic(edge + 20, 8) + 22
    command = start + 10
    case.enable(command - 6, 0xF, 0, 0)
    case.beam(command, 0xC3)
    case.set_channel(command + 36, words[0xC3], 3)
    edge = command + 60
    for tap in range(sm.TAPS):
        edge = case.work_read(edge, tap) + 9
    start = case.traffic(edge + 20, 8) + 22

    # cache accesses with rx stopped, each after a write of a new value
    edge = start + 20
    for macro in range(6):
        edge = case.coef_write(edge, 7, macro, macro, 0x0C0E0000 | macro, 0x0D0F0000 | macro)
        edge = case.coef_read(edge + 2, 7, macro, macro) + 10
        edge = case.coef_write(edge, 7, macro, 7 - macro, 0x1C1E0000 | macro, 0x1D1F0000 | macro)
        edge = case.coef_read(edge, 7, macro, 7 - macro) + 10
    for beam_id in (0xC0, 0xC1):
        edge = case.beam(edge, beam_id) + 60
        case.set_channel(edge, words[beam_id], 4)
        for tap in (0, 1, 2, 3, 4, 5, 90, 91, 92, 93, 94, 95):
            edge = case.work_read(edge, tap) + 9
    start = edge + 20

    # LMS off through a switch, then LMS on across a switch and the two passes after its swap
    case.enable(start - 10, 0xF, 0, 0)
    start = case.traffic(start, 10) + 22
    case.beam(start - 20, 0xC3)
    case.set_channel(start - 20 + 36, words[0xC3], 5)
    start = case.traffic(start, 6) + 22
    edge = start
    for tap in (0, 17, 50, 95):
        edge = case.work_read(edge, tap) + 9
    start = edge + 30
    case.enable(start - 10, 0xF, 1, 0)
    start = case.traffic(start, 4) + 22
    case.beam(start - 4, 0xC0)
    case.set_channel(start - 4 + 36, words[0xC0], 6)
    start = case.traffic(start, 6) + 22
    edge = start
    for tap in (0, 17, 50, 95):
        edge = case.work_read(edge, tap) + 9
    start = edge + 30

    # LMS on, 16 swaps with rx stopped, then two passes: no update
    start = case.traffic(start, 6) + 22
    edge = start
    for number in range(16):
        beam_id = (0xC1, 0xC0)[number % 2]
        case.beam(edge, beam_id)
        edge += 40
    case.set_channel(edge, words[0xC0], 7)
    start = case.traffic(edge + 10, 2) + 40
    edge = start
    for tap in range(sm.TAPS):
        edge = case.work_read(edge, tap) + 9
    case.status_read(edge + 20)


def run_gating_reset(case):
    words = {0xD0: lut_exact(8), 0xD1: lut_exact(9, wb_en=0), 0xD2: lut_exact(10)}
    edge = setup(case, case.ready, [8, 9, 10, 11, 12], words)
    edge = case.enable(edge + 2, 0xF, 1, 1)
    edge = case.step(edge, 4)
    edge = case.beam(edge, 0xD1)
    start = case.traffic(edge + 40, 6, rate=22 * 256) + 40

    # a reset in each edge of a switch that writes beam 8 back
    for phase in range(-2, 38):
        edge = case.enable(start, 0xF, 1, 1)
        edge = case.beam(edge, 0xD0)
        start = case.traffic(edge + 10, 6, rate=22 * 256) + 40
        command = start
        case.beam(command, 0xD2)
        case.traffic(command + (2 if phase < 36 else 6), 3, rate=22 * 256)
        ready = case.reset(command + phase)
        if phase <= 2 or phase >= 32:
            ready = case.status_read(ready) + 1
        edge = case.write_beam(ready, 8)
        edge = case.enable(edge, 0xF, 1, 1)
        edge = case.beam(edge, 0xD1)
        start = case.traffic(max(ready + 40, command + 70), 6, rate=22 * 256) + 40

    # a reset in each edge of a COEF_WRITE to beam 10, from its first beat to four edges after the last
    for phase in range(0, 7):
        edge = case.coef_write(start, 10, 3, 4, 0x0ABC0000 | phase, 0x0DEF0000 | phase)
        ready = case.reset(start + phase)
        start = ready + 30

    # every word of the switch's source and target, and of two beams that nothing touched, is kept
    edge = start
    for beam in (9, 10, 11, 12):
        edge = case.read_beam(edge, beam, spacing=9)
    case.status_read(edge + 20)


def run_switch(case):
    """The spacing run, late_lookup and the three sweeps one after another, as one run of the
    bench, which has room for twelve. Each part starts from its own set-up once the one before has
    drained."""
    groups = {}
    for part in (run_spacing, run_late_lookup, run_sweep_full, run_sweep_queued, run_sweep_access):
        first = case.ready
        part(case)
        # Probe groups are numbered afresh, so that no two parts share one in the latency figure.
        for edge in sorted(e for e in case.stim.events if e >= first):
            slot = case.stim.events[edge]
            if "probe" in slot:
                slot["probe"] = [(groups.setdefault((part.__name__, group), len(groups)), command)
                                 for group, command in slot["probe"]]
        case.ready = max(case.stim.events) + 200
    if len(groups) > 255:
        raise ValueError(f"switch run: {len(groups)} probe groups, more than the case format holds")


RUNS = {
    "workload": (run_workload, 11, {"symbol": SYMBOL}),
    "idle": (run_idle, 12, {}),
    "partial": (run_partial, 13, {"count": 600}),
    "config": (run_config, 14, {}),
    "flood": (run_flood, 15, {}),
    "cases": (run_cases, 16, {}),
    "phase": (run_phase, 17, {}),
    "spacing": (run_spacing, 18, {}),
    "reset": (run_reset, 19, {}),
    "packet_reset": (run_packet_reset, 20, {}),
    "tx_gaps": (run_tx_gaps, 21, {}),
    # the partial load on the two highest streams, whose passes run all slots
    "partial_high": (run_partial, 22, {"count": 600, "streams": 0xC}),
    # streams 1 and 3, which leave the slots of streams 0 and 2 idle within every pass
    "partial_odd": (run_partial, 23, {"count": 600, "streams": 0xA}),
    # the other three stream pairs, so that every pair's partial load is measured
    "partial_02": (run_partial, 26, {"count": 600, "streams": 0x5}),
    "partial_03": (run_partial, 27, {"count": 600, "streams": 0x9}),
    "partial_12": (run_partial, 28, {"count": 600, "streams": 0x6}),
    # cases of the lanes' two clock gates, which only the simulator bench runs
    "gating": (run_gating, 24, {}),
    "gating_reset": (run_gating_reset, 25, {}),
    # a second beam command 7, 9 and 8 edges after a full switch's command
    "late_lookup": (run_late_lookup, 29, {}),
    # second and third commands at every edge after a full and a queued switch, and cache and
    # lookup accesses at every edge around a switch
    "sweep_full": (run_sweep_full, 30, {}),
    "sweep_queued": (run_sweep_queued, 31, {}),
    "sweep_access": (run_sweep_access, 32, {}),
    # cases against the late-lookup fix
    # the ECO bench's switch run: spacing, late_lookup and the sweeps in one
    "switch": (run_switch, 33, {}),
    "review_spacing": (run_review_spacing, 40, {}),
    "review_third": (run_review_third, 41, {}),
    "review_queued": (run_review_queued, 42, {}),
    "review_invalid": (run_review_invalid, 43, {}),
    "review_reset": (run_review_reset, 44, {}),
    # a reset 0 to 4 edges after a replacing command whose beam_replaced raise is the first since a clear
    "review_reset_event": (run_review_reset_event, 45, {}),
    # cases against the fix of a command one edge before a queued swap
    "review2_swap": (run_review2_swap, 46, {}),
    "review2_fourth": (run_review2_fourth, 47, {}),
    "review2_access": (run_review2_access, 48, {}),
    "review2_access_four": (run_review2_access, 50, {"fourth": True}),
    "review2_reset": (run_review2_reset, 49, {}),
}


# OUTPUT

def hexline(*fields):
    return "".join(f"{value & ((1 << (4 * width)) - 1):0{width}x}" for value, width in fields)


def write_case(case, model, folder):
    os.makedirs(folder, exist_ok=True)
    banner = f"// generated by {COMMAND} (run {case.name}); do not edit\n"

    stim_lines = []
    for edge in sorted(case.stim.events):
        slot = case.stim.events[edge]
        if "rst" in slot:
            stim_lines.append(hexline((edge, 8), (KIND_RST, 1), (0, 1), (slot["rst"], 32)))
        if "tx" in slot:
            stim_lines.append(hexline((edge, 8), (KIND_TX, 1), (0, 1), (slot["tx"], 32)))
        if "cfg" in slot:
            data, last = slot["cfg"]
            stim_lines.append(hexline((edge, 8), (KIND_CFG, 1), (last, 1), (data, 32)))
        if "rx" in slot:
            stim_lines.append(hexline((edge, 8), (KIND_RX, 1), (0, 1), (slot["rx"], 32)))

    cx_lines = []
    index_of = {}
    for n, item in enumerate(sorted(model.cx, key=lambda c: c["edge"])):
        index_of[id(item)] = n
        flags = int(item["check"]) | int(item["cancelled"]) << 1
        cx_lines.append(hexline((item["edge"], 8), (flags, 2), (item["tag"], 2), (item["data"], 32)))

    probe_lines = []
    for probe in model.probes:
        record = probe["record"]
        if id(record) not in index_of:
            continue
        probe_lines.append(hexline((index_of[id(record)], 8), (probe["command"], 8), (probe["group"], 2),
                                   (int(probe["expects_new"]), 2), (probe["alt"] or 0, 32)))

    reply_lines = []
    for reply in model.replies:
        beats = reply["beats"] + [0] * (5 - len(reply["beats"]))
        masks = reply["masks"] + [0] * (5 - len(reply["masks"]))
        fields = [(reply["earliest"], 8), (len(reply["beats"]), 2)]
        fields += [(b, 8) for b in beats] + [(m, 8) for m in masks]
        reply_lines.append(hexline(*fields))

    def event_lines(events):
        return [hexline((e["earliest"], 8), (e["data"], 8), (e["mask"], 8), (int(e.get("optional", False)), 2))
                for e in events]

    switch_lines = event_lines(model.switch_events)
    error_lines = event_lines(sorted(model.error_events, key=lambda e: e["earliest"]))

    params = [len(stim_lines), len(cx_lines), len(probe_lines), len(reply_lines), len(switch_lines),
              len(error_lines), case.stim.end, case.markers.get("window_from", 0),
              case.markers.get("window_to", 0)]
    files = {"params.hex": [f"{p:08x}" for p in params], "stim.hex": stim_lines, "cx.hex": cx_lines,
             "probe.hex": probe_lines, "reply.hex": reply_lines, "switch.hex": switch_lines,
             "error.hex": error_lines}
    # edges of each scenario of a sweep, which model/sweep_failures.py takes to place a mismatch
    if case.scenarios:
        files["scenarios.txt"] = [f"{begin} {end} {label}" for label, begin, end in case.scenarios]
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write(banner)
            for line in lines:
                out.write(line + "\n")
    return {name: len(lines) for name, lines in files.items()}


# The sign-off bench's case sets are locked as the model wrote them when the switch-done event came
# at the swap plus four edges. Their windows allow the later events of reload-only switches, so they
# still pass, and they are written only into another folder.
LOCKED = {"workload", "idle", "partial", "config", "flood", "cases", "phase", "switch", "reset",
          "packet_reset", "tx_gaps", "partial_odd", "partial_high", "partial_02", "partial_03",
          "partial_12"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    in_place = os.path.abspath(args.out) == os.path.abspath("tests/cases")
    names = args.runs or [name for name in RUNS if not (in_place and name in LOCKED)]
    if in_place and LOCKED & set(names):
        print("locked case sets are written only with --out: " + " ".join(sorted(LOCKED & set(names))))
        return 1
    failed = False
    for name in names:
        builder, seed, options = RUNS[name]
        case = Case(name, seed)
        builder(case, **options)
        model = case.build()
        if model.problems:
            failed = True
            print(f"{name}: {len(model.problems)} ambiguous expectations")
            for problem in model.problems[:20]:
                print("  " + problem)
            continue
        counts = write_case(case, model, os.path.join(args.out, name))
        print(f"{name}: {case.stim.end} edges, " + ", ".join(f"{k} {v}" for k, v in counts.items()))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
