#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rmap_model import (  # noqa: E402
    ALL_LANES, BEAM_HALF, BEAM_HALF_DV, BIN_WIDTH_HI, BIN_WIDTH_LO, CONTROL, CURV_MAX, CURV_TABLE,
    DV_CONTROL, ETA_BASE, ETA_TABLE, LANES, LAYERS, PHI_TOL_HI, PHI_TOL_LO, RING_BOUND, RINGS, STATUS,
    TABLE_ADDR, TABLE_DATA, TYPE_MASK_HI, TYPE_MASK_LO, Rmap, UnloadedWord, pack_bytes, pack_object,
    self_test)

MAGIC = 0x524D4150
LANE_REGISTERS = [BEAM_HALF, BIN_WIDTH_LO, BIN_WIDTH_HI, PHI_TOL_LO, PHI_TOL_HI] + \
    [RING_BOUND + offset for offset in range(2 * LAYERS)]
NAMES = {CONTROL: "CONTROL", STATUS: "STATUS", ETA_BASE: "ETA_BASE", CURV_MAX: "CURV_MAX",
         TYPE_MASK_LO: "TYPE_MASK_LO", TYPE_MASK_HI: "TYPE_MASK_HI", TABLE_ADDR: "TABLE_ADDR",
         TABLE_DATA: "TABLE_DATA", DV_CONTROL: "DV_CONTROL", BEAM_HALF: "BEAM_HALF",
         BIN_WIDTH_LO: "BIN_WIDTH_LO", BIN_WIDTH_HI: "BIN_WIDTH_HI", BEAM_HALF_DV: "BEAM_HALF_DV",
         PHI_TOL_LO: "PHI_TOL_LO", PHI_TOL_HI: "PHI_TOL_HI"}


def register_name(address):
    if address in NAMES:
        return NAMES[address]
    if RING_BOUND <= address < RING_BOUND + 2 * LAYERS:
        layer, half = divmod(address - RING_BOUND, 2)
        return f"RING_BOUND layer {layer} rings {4 * half}-{4 * half + 3}"
    return f"register 0x{address:02x}"


class Case:
    def __init__(self, name, seed, chip=None, command_noise=False):
        self.name = name
        self.rng = random.Random(seed)
        self.chip = chip if chip is not None else Rmap()
        self.command_noise = command_noise
        self.bx = self.rng.randrange(4096)
        self.lines = [f"{MAGIC:08x}"]

    # ring accesses

    def write(self, address, data, lane=0):
        command = 0x80 | (lane & 7)
        if self.command_noise:
            command |= self.rng.randrange(128)
        outcome = self.chip.write(address, data)
        self.lines.append(f"01{command:02x}{address:02x}{outcome:02x} {data & 0xFFFFFFFF:08x}"
                          f"  // write {register_name(address)}")
        return outcome

    def read(self, address, lane=0):
        command = lane & 7
        if self.command_noise:
            command |= self.rng.randrange(16) << 3
        outcome, value = self.chip.read(address, lane)
        value = 0 if value is None else value
        self.lines.append(f"02{command:02x}{address:02x}{outcome:02x} {value:08x}"
                          f"  // read {register_name(address)} lane {lane}")
        return value

    def control(self, run, lane_mask=ALL_LANES):
        self.write(CONTROL, (run & 1) | (lane_mask << 8))

    def wait(self, cycles):
        self.lines.append(f"04{cycles:06x}  // idle")

    def window(self, opens):
        self.lines.append(f"0500000{int(opens)}  // sustained window {'opens' if opens else 'closes'}")

    def end(self):
        self.lines.append("0f000000")

    # configuration and tables

    def configure(self, config):
        """Write the input stage's registers and every lane's own copies."""
        self.control(0)
        self.write(ETA_BASE, config["eta_base"])
        self.write(CURV_MAX, config["curv_max"])
        self.write(TYPE_MASK_LO, config["type_mask"] & 0xFFFFFFFF)
        self.write(TYPE_MASK_HI, config["type_mask"] >> 32)
        writes = []
        for address in LANE_REGISTERS:
            values = [lane_register(lane, address) for lane in config["lanes"]]
            for value in sorted(set(values)):
                mask = sum(1 << index for index, other in enumerate(values) if other == value)
                writes.append((mask, address, value))
        writes.sort(key=lambda item: (item[0] != ALL_LANES, item[0]))
        mask_now = ALL_LANES
        for mask, address, value in writes:
            if mask != mask_now:
                self.control(0, mask)
                mask_now = mask
            self.write(address, value)
        if mask_now != ALL_LANES:
            self.control(0)

    def load_table(self, table, lane_mask, words):
        for start, run in contiguous_runs(sorted(words)):
            self.write(TABLE_ADDR, start | (table << 8) | (lane_mask << 16))
            for address in run:
                self.write(TABLE_DATA, words[address])

    # objects

    def crossing(self, beats, gap=0, bx=None):
        """beats: two lists of LANES object words, None for an empty slot."""
        if bx is None:
            bx = self.bx
            self.bx = (self.bx + 1) & 0xFFF
        mask = self.chip.crossing(beats, run=1)
        valid = [sum(1 << lane for lane, word in enumerate(beat) if word is not None) for beat in beats]
        words = [f"{(word if word is not None else self.rng.getrandbits(32)):08x}"
                 for beat in beats for word in beat]
        mask_words = [f"{(mask >> (32 * index)) & 0xFFFFFFFF:08x}" for index in range(16)]
        self.lines.append(f"03{valid[1]:02x}{valid[0]:01x}{bx:03x} {gap:08x} " + " ".join(words) +
                          " " + " ".join(mask_words) + f"  // crossing bx {bx}")
        return mask

    def save(self, folder, command):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by {command}; do not edit.\n")
            handle.write("\n".join(self.lines) + "\n")
        return path


def contiguous_runs(addresses):
    runs = []
    for address in addresses:
        if runs and runs[-1][-1] + 1 == address:
            runs[-1].append(address)
        else:
            runs.append([address])
    # a run may continue from word 255 to word 0
    if len(runs) > 1 and runs[-1][-1] == 255 and runs[0][0] == 0:
        runs[0] = runs.pop() + runs[0]
    return [(run[0], run) for run in runs]


def lane_register(lane, address):
    if address == BEAM_HALF:
        return lane["beam_half"]
    if address in (BIN_WIDTH_LO, BIN_WIDTH_HI):
        return pack_bytes(lane["bin_width"][4 * (address - BIN_WIDTH_LO):][:4])
    if address in (PHI_TOL_LO, PHI_TOL_HI):
        return pack_bytes(lane["phi_tol"][4 * (address - PHI_TOL_LO):][:4])
    layer, half = divmod(address - RING_BOUND, 2)
    return pack_bytes(lane["ring_bound"][layer][4 * half:4 * half + 4])


# random content

def random_bounds(rng, disorder):
    bounds = sorted(rng.sample(range(1, 255), RINGS - 1))
    bounds.insert(0, rng.choice([0, 0, 0, rng.randrange(40)]))
    bounds = sorted(bounds)
    if disorder and rng.random() < 0.3:
        first = rng.randrange(RINGS - 1)
        bounds[first], bounds[first + 1] = bounds[first + 1], bounds[first]
    if disorder and rng.random() < 0.15:
        ring = rng.randrange(RINGS - 1)
        bounds[ring + 1] = bounds[ring]
    return bounds


def even_bounds(offset=0, step=32):
    return [min(255, offset + step * ring) for ring in range(RINGS)]


def random_lane(rng, disorder=True):
    wide = rng.random() < 0.2
    return {
        "beam_half": rng.randrange(256) if wide else rng.randrange(24),
        "bin_width": [rng.randrange(256) if wide and rng.random() < 0.3 else rng.randrange(12)
                      for _ in range(LAYERS)],
        "phi_tol": [rng.choice([0, rng.randrange(64), rng.randrange(256)]) for _ in range(LAYERS)],
        "ring_bound": [random_bounds(rng, disorder) for _ in range(LAYERS)],
    }


def realistic_lane(rng):
    return {
        "beam_half": rng.randrange(8, 20),
        "bin_width": [rng.randrange(2, 8) for _ in range(LAYERS)],
        "phi_tol": [rng.randrange(12, 48) for _ in range(LAYERS)],
        "ring_bound": [even_bounds(rng.randrange(4), 30 + rng.randrange(3)) for _ in range(LAYERS)],
    }


def random_eta_word(rng):
    return rng.getrandbits(32)


def random_curv_word(rng, spread=8):
    return sum((rng.randrange(-spread, spread) & 0xF) << (4 * layer) for layer in range(LAYERS))


class Traffic:
    """Draws objects whose table words are loaded when the cuts accept them."""

    def __init__(self, case, eta_indices, curvatures, reject_rate=0.2):
        self.case = case
        self.rng = case.rng
        self.eta_indices = sorted(eta_indices)
        self.curvatures = sorted(curvatures)
        self.reject_rate = reject_rate

    def eta_for(self, index):
        base = self.case.chip.eta_base
        if index == 0 and self.rng.random() < 0.5:
            return self.rng.randint(0, base)
        if index == 127 and base + 127 < 255 and self.rng.random() < 0.5:
            return self.rng.randint(base + 127, 255)
        return base + index

    def object(self, lane):
        chip = self.case.chip
        for _ in range(1000):
            indices = [index for index in self.eta_indices if chip.eta_base + index <= 255 or index in (0, 127)]
            eta = self.eta_for(self.rng.choice(indices))
            if eta > 255:
                continue
            if self.rng.random() < self.reject_rate:
                curvature = self.rng.randrange(-128, 128)
                kind = self.rng.randrange(64)
            else:
                curvature = self.rng.choice(self.curvatures)
                accepted = [kind for kind in range(64) if chip.type_mask >> kind & 1]
                kind = self.rng.choice(accepted) if accepted else self.rng.randrange(64)
            word = pack_object(eta, self.rng.randrange(1024), curvature, kind)
            try:
                if chip.accepted(word, run=1):
                    chip.object_mask(lane, word)
                return word
            except UnloadedWord:
                continue
        raise RuntimeError("no object fits the loaded tables")

    def beats(self, fill=1.0):
        return [[self.object(lane) if self.rng.random() < fill else None for lane in range(LANES)]
                for _ in range(2)]


def load_tables(case, eta_indices, curvatures, lanes_differ):
    """Load eta entries and curvature words, some per lane when lanes_differ."""
    rng = case.rng
    eta_words = {}
    for index in eta_indices:
        eta_words[2 * index] = random_eta_word(rng)
        eta_words[2 * index + 1] = random_eta_word(rng)
    curv_words = {code & 0xFF: random_curv_word(rng) for code in curvatures}
    case.load_table(ETA_TABLE, ALL_LANES, eta_words)
    case.load_table(CURV_TABLE, ALL_LANES, curv_words)
    if lanes_differ:
        for lane in range(LANES):
            some = rng.sample(sorted(eta_indices), max(1, len(eta_indices) // 4))
            case.load_table(ETA_TABLE, 1 << lane,
                            {2 * index + half: random_eta_word(rng) for index in some for half in (0, 1)})
            codes = rng.sample(sorted(curvatures), max(1, len(curvatures) // 4))
            case.load_table(CURV_TABLE, 1 << lane, {code & 0xFF: random_curv_word(rng) for code in codes})


def random_type_mask(rng):
    return rng.getrandbits(64) | (1 << rng.randrange(64))


# cases

def workload(folder, command):
    case = Case("workload", 101)
    rng = case.rng
    config = {"eta_base": 60, "curv_max": 24,
              "type_mask": (rng.getrandbits(64) | rng.getrandbits(64)) | 1,
              "lanes": [realistic_lane(rng) for _ in range(LANES)]}
    case.configure(config)
    eta_indices = list(range(40, 72)) + [0, 127]
    curvatures = list(range(-24, 25))
    load_tables(case, eta_indices, curvatures, lanes_differ=False)
    case.read(ETA_BASE)
    case.read(BEAM_HALF, LANES - 1)
    case.control(1)
    traffic = Traffic(case, eta_indices, curvatures, reject_rate=0.1)
    case.window(True)
    for _ in range(1024):
        case.crossing(traffic.beats(fill=1.0))
    case.window(False)
    case.wait(20)
    case.control(0)
    case.end()
    return case.save(folder, command)


def random_case(folder, command, seed):
    case = Case(f"random_{seed}", 200 + seed, command_noise=True)
    rng = case.rng
    for round_number in range(3):
        config = {"eta_base": rng.choice([0, rng.randrange(128), rng.randrange(256)]),
                  "curv_max": rng.choice([rng.randrange(256), 127, 128, 255, rng.randrange(40)]),
                  "type_mask": random_type_mask(rng),
                  "lanes": [random_lane(rng) for _ in range(LANES)]}
        if rng.random() < 0.4:
            config["lanes"] = [config["lanes"][0]] * LANES
        case.configure(config)
        eta_indices = sorted(set(rng.sample(range(128), 10) + [0, 127]))
        curvatures = sorted(set(rng.sample(range(-128, 128), 10) + [-128, 0, 127]))
        load_tables(case, eta_indices, curvatures, lanes_differ=True)
        for _ in range(4):
            address = rng.choice(LANE_REGISTERS + [ETA_BASE, CURV_MAX, TYPE_MASK_LO, TYPE_MASK_HI, CONTROL])
            case.read(address, rng.randrange(LANES))
        case.control(1, rng.randrange(16))
        traffic = Traffic(case, eta_indices, curvatures, reject_rate=0.3)
        for _ in range(120):
            gap = rng.choice([0, 0, 0, 1, 2, rng.randrange(12)])
            case.crossing(traffic.beats(fill=rng.choice([0.0, 0.3, 0.7, 1.0, 1.0])), gap=gap)
        # one full crossing, then RUN cleared at once
        case.crossing(traffic.beats(fill=1.0), gap=0)
        case.control(0)
        for _ in range(6):
            case.crossing(traffic.beats(fill=1.0), gap=rng.randrange(3))
        case.wait(12)
        case.read(CONTROL)
    case.end()
    return case.save(folder, command)


def corners(folder, command):
    case = Case("corners", 300)
    rng = case.rng
    even = even_bounds()
    layer_bounds = [
        even,                                   # ring 7 and the top of z
        [0, 50, 40, 100, 100, 150, 200, 210],   # two empty rings
        [20, 60, 90, 120, 150, 180, 210, 240],  # ring 0 starts above zero
        [0, 10, 20, 30, 40, 50, 60, 255],       # ring 7 holds only z 255
        [0, 0, 0, 0, 0, 0, 0, 0],               # only ring 7 can be selected
        [255, 200, 150, 100, 50, 25, 10, 5],    # every ring out of order
        [0, 1, 2, 3, 4, 5, 6, 7],
        [0, 36, 72, 108, 144, 180, 216, 252],
    ]
    lane = {"beam_half": 0, "bin_width": [0, 0, 3, 10, 0, 255, 1, 6],
            "phi_tol": [0, 20, 255, 1, 127, 128, 64, 3], "ring_bound": layer_bounds}
    wide = dict(lane, beam_half=255, bin_width=[255, 0, 1, 2, 3, 4, 5, 6])
    config = {"eta_base": 100, "curv_max": 127, "type_mask": (1 << 0) | (1 << 63) | (1 << 17),
              "lanes": [lane, lane, dict(lane, beam_half=12), wide]}
    case.configure(config)

    # eta entries: z near the ends of the range and near ring boundaries
    z_rows = {
        0: [0, 255, 240, 10, 250, 0, 7, 252],
        1: [230, 49, 100, 255, 0, 255, 3, 253],
        2: [255, 45, 20, 5, 128, 60, 6, 251],
        63: [31, 32, 19, 31, 1, 255, 0, 180],
        126: [224, 99, 240, 254, 254, 0, 8, 255],
        127: [250, 150, 250, 60, 255, 30, 1, 0],
    }
    eta_words = {}
    for index, row in z_rows.items():
        eta_words[2 * index] = pack_bytes(row[:4])
        eta_words[2 * index + 1] = pack_bytes(row[4:])
    case.load_table(ETA_TABLE, ALL_LANES, eta_words)

    # bends: the extremes -8 and 7 in every position
    bend_rows = {
        0: [0, 0, 0, 0, 0, 0, 0, 0],
        1: [5, 5, 5, 5, 5, 5, 5, 5],
        0x7F: [7, -8, 7, -8, 7, -8, 7, -8],
        0x80: [-8, 7, -8, 7, -8, 7, -8, 7],
        0xFF: [-1, -1, -1, -1, -1, -1, -1, -1],
        0x81: [-8, -8, -8, -8, 7, 7, 7, 7],
    }
    case.load_table(CURV_TABLE, ALL_LANES,
                    {code: sum((bend & 0xF) << (4 * k) for k, bend in enumerate(row)) for code, row in bend_rows.items()})
    case.read(TABLE_ADDR)
    case.control(1)

    def single(lane_number, word, beat=0):
        beats = [[None] * LANES, [None] * LANES]
        beats[beat][lane_number] = word
        case.crossing(beats, gap=rng.randrange(3))

    # eta clamping
    for eta in (0, 99, 100, 101, 102, 163, 226, 227, 228, 255):
        for lane_number in range(LANES):
            single(lane_number, pack_object(eta, 1000, 1, 0), beat=lane_number & 1)
    # phi windows through zero and at the top of the circle
    for phi in (0, 1, 36, 127, 128, 1000, 1016, 1023, 896, 895, 512):
        for code in (0, 1, 0x7F, -0x80, -1, -0x7F):
            single(rng.randrange(LANES), pack_object(rng.choice([100, 101, 102, 163, 226, 227]), phi, code, 63))
    # the cuts
    for code in (127, -127, -128):
        single(0, pack_object(100, 0, code, 0))
    for kind in (0, 1, 16, 17, 18, 62, 63):
        single(1, pack_object(227, 512, 0, kind))
    # every slot at once, both beats
    for _ in range(24):
        beats = [[pack_object(rng.choice([0, 100, 101, 102, 163, 227, 255]), rng.randrange(1024),
                              rng.choice([0, 1, 127, -128, -1, -127]), rng.choice([0, 17, 63, 5]))
                  for _ in range(LANES)] for _ in range(2)]
        case.crossing(beats, gap=0)

    # -128 passes once CURV_MAX reaches 128
    case.control(0)
    case.write(CURV_MAX, 128)
    case.control(1)
    for lane_number in range(LANES):
        single(lane_number, pack_object(163, 700, -128, 63))
    case.wait(12)
    case.control(0)
    case.end()
    return case.save(folder, command)


def sparse(folder, command):
    case = Case("sparse", 400)
    rng = case.rng
    config = {"eta_base": 20, "curv_max": 60, "type_mask": (1 << 64) - 1 - (1 << 9),
              "lanes": [realistic_lane(rng) for _ in range(LANES)]}
    case.configure(config)
    eta_indices = list(range(0, 12))
    curvatures = list(range(-8, 9))
    load_tables(case, eta_indices, curvatures, lanes_differ=True)
    case.control(1)
    traffic = Traffic(case, eta_indices, curvatures, reject_rate=0.0)
    empty = [[None] * LANES, [None] * LANES]

    # a slot used, then empty, for each lane and beat
    for lane in range(LANES):
        for beat in range(2):
            beats = [[None] * LANES, [None] * LANES]
            beats[beat][lane] = traffic.object(lane)
            case.crossing(beats, gap=0)
            case.crossing(empty, gap=0)
            case.crossing(empty, gap=rng.randrange(4))
    # a full crossing followed by sparse ones
    for _ in range(16):
        case.crossing(traffic.beats(1.0), gap=0)
        case.crossing(traffic.beats(0.25), gap=0)
        case.crossing(empty, gap=0)
    # objects that fail the cuts right after accepted ones
    for _ in range(8):
        case.crossing(traffic.beats(1.0), gap=0)
        rejected = [[pack_object(30, rng.randrange(1024), 0, 9) for _ in range(LANES)] for _ in range(2)]
        case.crossing(rejected, gap=0)
        case.crossing(empty, gap=1)
    # RUN cleared right after a full crossing, then empty requests
    case.crossing(traffic.beats(1.0), gap=0)
    case.control(0)
    for _ in range(8):
        case.crossing(traffic.beats(1.0), gap=0)
    case.control(1)
    case.crossing(empty, gap=0)
    case.crossing(traffic.beats(0.5), gap=0)
    case.crossing(empty, gap=0)
    case.wait(12)
    case.control(0)
    case.end()
    return case.save(folder, command)


def registers(folder, command):
    case = Case("registers", 500, command_noise=True)
    rng = case.rng
    every = [CONTROL, STATUS, ETA_BASE, CURV_MAX, TYPE_MASK_LO, TYPE_MASK_HI, TABLE_ADDR, DV_CONTROL] + \
        LANE_REGISTERS + [BEAM_HALF_DV]
    unlisted = [0x09, 0x0A, 0x0F, 0x16, 0x1F, 0x30, 0x3F, 0x80, 0xFF]

    # reset values
    for address in every:
        case.read(address, LANES - 1 if address >= 0x10 else rng.randrange(8))
    case.read(BEAM_HALF, 0)

    # every bit written, narrow fields read back
    for address in every + unlisted:
        if address != CONTROL:
            case.write(address, 0xFFFFFFFF)
    for address in every + unlisted:
        case.read(address, rng.randrange(LANES))
    case.read(RING_BOUND + 5, 6)

    # lane copies written one lane at a time, lane 3 last
    for lane in range(LANES):
        case.control(0, 1 << lane)
        for address in LANE_REGISTERS:
            case.write(address, rng.getrandbits(32))
    case.control(0, 0b0110)
    case.write(BEAM_HALF, 0xA5)
    case.write(RING_BOUND + 15, 0x01020304)
    case.control(0)
    for address in LANE_REGISTERS:
        case.read(address, LANES - 1)
    for address in rng.sample(LANE_REGISTERS, 6):
        for lane in range(LANES):
            case.read(address, lane)
    for lane in range(LANES, 8):
        case.read(rng.choice(LANE_REGISTERS), lane)
    case.read(BEAM_HALF_DV, 3)
    case.read(DV_CONTROL)

    # table words: stepping, wrap from 255 to 0, both tables, lane 3
    case.write(TABLE_ADDR, 0xFE | (ETA_TABLE << 8) | (ALL_LANES << 16))
    for _ in range(4):
        case.write(TABLE_DATA, rng.getrandbits(32))
    case.read(TABLE_ADDR)
    case.write(TABLE_ADDR, 0x10 | (CURV_TABLE << 8) | (0b1000 << 16))
    for _ in range(3):
        case.write(TABLE_DATA, rng.getrandbits(32))
    case.write(TABLE_ADDR, 0x10 | (CURV_TABLE << 8) | (0b0111 << 16))
    for _ in range(3):
        case.write(TABLE_DATA, rng.getrandbits(32))
    case.write(TABLE_ADDR, 0xFE | (ETA_TABLE << 8))
    for lane in (3, 3, 0, 1):
        case.read(TABLE_DATA, lane)
    case.read(TABLE_ADDR)
    for lane in range(LANES):
        for table in (CURV_TABLE, ETA_TABLE):
            case.write(TABLE_ADDR, (0x10 if table == CURV_TABLE else 0xFF) | (table << 8))
            case.read(TABLE_DATA, lane)
    # repeated lane-3 reads sweep the phase between the clocks
    for repeat in range(12):
        case.write(TABLE_ADDR, (0x10 + repeat % 3) | (CURV_TABLE << 8))
        case.read(TABLE_DATA, 3)
    case.write(TABLE_ADDR, 0x11 | (CURV_TABLE << 8))
    for lane in (2, 5):
        case.read(TABLE_DATA, lane)
    case.read(TABLE_ADDR)
    case.write(TABLE_ADDR, 0x10 | (CURV_TABLE << 8) | (0b0101 << 16))

    # refused while running, and nothing changes
    case.control(1, 0b1001)
    case.read(STATUS)
    case.write(ETA_BASE, 0x5A)
    case.write(BEAM_HALF, 0x5A)
    case.write(TABLE_ADDR, 0x33)
    case.write(TABLE_DATA, 0x12345678)
    case.read(TABLE_DATA, 3)
    case.write(STATUS, 0xFFFFFFFF)
    case.write(0x30, 1)
    case.write(DV_CONTROL, 0xFFFFFFFF)
    for address in (CONTROL, ETA_BASE, TABLE_ADDR, BEAM_HALF, TYPE_MASK_HI, DV_CONTROL):
        case.read(address, 3)
    case.read(STATUS)
    case.read(STATUS)
    case.control(1, 0b0011)
    case.read(CONTROL)
    case.control(0)
    case.read(TABLE_DATA, 3)
    case.read(TABLE_ADDR)
    case.read(STATUS)
    case.end()
    return case.save(folder, command)


def traffic_parts(folder, command):
    """Tables, configuration and crossings kept apart for the directed runs."""
    chip = Rmap()
    tables = Case("traffic_tables", 600, chip=chip)
    rng = tables.rng
    eta_indices = list(range(8, 20)) + [0, 127]
    curvatures = list(range(-12, 13))
    load_tables(tables, eta_indices, curvatures, lanes_differ=True)
    tables.end()

    # lanes share most of their copies, so the configuration loads quickly
    config = Case("traffic_config", 601, chip=chip)
    common = realistic_lane(rng)
    lanes = []
    for lane in range(LANES):
        own = dict(common, beam_half=common["beam_half"] + 3 * lane,
                   phi_tol=[tolerance + lane for tolerance in common["phi_tol"]])
        own["ring_bound"] = list(common["ring_bound"])
        own["ring_bound"][lane] = even_bounds(lane, 28 + lane)
        lanes.append(own)
    config.configure({"eta_base": 30, "curv_max": 12, "type_mask": random_type_mask(rng), "lanes": lanes})
    config.control(1)
    config.end()

    objects = Case("traffic_objects", 602, chip=chip)
    traffic = Traffic(objects, eta_indices, curvatures, reject_rate=0.15)
    for _ in range(256):
        objects.crossing(traffic.beats(fill=rng.choice([1.0, 1.0, 0.75, 0.5])))
    objects.end()
    return [part.save(folder, command) for part in (tables, config, objects)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    self_test()
    os.makedirs(arguments.out, exist_ok=True)
    command = "python3 model/make_cases.py"
    written = [workload(arguments.out, command), corners(arguments.out, command),
               sparse(arguments.out, command), registers(arguments.out, command)]
    written += [random_case(arguments.out, command, seed) for seed in (1, 2)]
    written += traffic_parts(arguments.out, command)
    for path in written:
        print(path)


if __name__ == "__main__":
    main()
