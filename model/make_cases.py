#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the reference model."""

import argparse
import functools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rmap_model import (  # noqa: E402
    ALL_LANES, BEAM_HALF, BEAM_HALF_DV, BIN_WIDTH_HI, BIN_WIDTH_LO, CONTROL, CURV_MAX, CURV_TABLE,
    DV_CONTROL, ETA_BASE, ETA_RANGE, ETA_TABLE, LANES, LAYERS, PHI_TOL_HI, PHI_TOL_LO, REVISIONS, RING_BOUND,
    RINGS, STATUS, TABLE_ADDR, TABLE_DATA, TYPE_MASK_HI, TYPE_MASK_LO, Rmap, UnloadedWord, pack_bytes,
    pack_object, self_test)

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
    def __init__(self, name, seed, chip=None, command_noise=False, revision="base"):
        self.name = name
        self.rng = random.Random(seed)
        self.chip = chip if chip is not None else Rmap(revision)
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

    def crossing(self, beats, gap=0, bx=None, empty=None):
        """beats: two lists of LANES object words, None for an empty slot.

        Empty slots carry random words, or the word empty where it is given.
        """
        if bx is None:
            bx = self.bx
            self.bx = (self.bx + 1) & 0xFFF
        mask = self.chip.crossing(beats, run=1)
        valid = [sum(1 << lane for lane, word in enumerate(beat) if word is not None) for beat in beats]
        fill = (lambda: self.rng.getrandbits(32)) if empty is None else (lambda: empty)
        words = [f"{(word if word is not None else fill()):08x}" for beat in beats for word in beat]
        mask_words = [f"{(mask >> (32 * index)) & 0xFFFFFFFF:08x}" for index in range(16)]
        self.lines.append(f"03{valid[1]:02x}{valid[0]:01x}{bx:03x} {gap:08x} " + " ".join(words) +
                          " " + " ".join(mask_words) + f"  // crossing bx {bx}")
        return mask

    def text(self, command):
        return f"// Generated by {command}; do not edit.\n" + "\n".join(self.lines) + "\n"

    def save(self, folder, command):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(self.text(command))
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

def workload(revision="base"):
    case = Case("workload", 101, revision=revision)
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
    return [case]


def random_case(seed, revision="base"):
    case = Case(f"random_{seed}", 200 + seed, command_noise=True, revision=revision)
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
    return [case]


def corners(revision="base"):
    case = Case("corners", 300, revision=revision)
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
    return [case]


def sparse(revision="base"):
    case = Case("sparse", 400, revision=revision)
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
    return [case]


def registers(revision="base"):
    case = Case("registers", 500, command_noise=True, revision=revision)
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
    return [case]


def traffic_parts(revision="base", more_config=None):
    """Tables, configuration and crossings kept apart for the directed runs.

    more_config writes a revision's own registers while RUN is still 0.
    """
    chip = Rmap(revision)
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
    if more_config is not None:
        more_config(config)
    config.control(1)
    config.end()

    objects = Case("traffic_objects", 602, chip=chip)
    traffic = Traffic(objects, eta_indices, curvatures, reject_rate=0.15)
    for _ in range(256):
        objects.crossing(traffic.beats(fill=rng.choice([1.0, 1.0, 0.75, 0.5])))
    objects.end()
    return [tables, config, objects]


# rmap_displaced

def with_kind(word, kind):
    return (word & ~0x3F) | (kind & 0x3F)


def accepted_kinds(chip):
    return [kind for kind in range(64) if chip.type_mask >> kind & 1]


def widened(chip, lane, word):
    """The displaced half-length changes the mask of this accepted object."""
    enable = chip.dv_enable
    chip.dv_enable = 0
    plain = chip.object_mask(lane, word)
    chip.dv_enable = enable
    return chip.object_mask(lane, word) != plain


def write_per_lane(case, address, values):
    """One value for each lane through LANE_MASK, then every lane enabled again."""
    for lane, value in enumerate(values):
        case.control(0, 1 << lane)
        case.write(address, value)
    case.control(0)


def require(condition, message):
    if not condition:
        raise RuntimeError(message)


class DisplacedTraffic(Traffic):
    """Objects of which a share carries the displaced type."""

    def __init__(self, case, eta_indices, curvatures, reject_rate=0.1, displaced_rate=0.4):
        super().__init__(case, eta_indices, curvatures, reject_rate)
        self.displaced_rate = displaced_rate
        self.displaced_count = 0
        self.widened_count = 0

    def accepted_object(self, lane, kinds=None):
        chip = self.case.chip
        while True:
            word = self.object(lane)
            if chip.accepted(word, run=1):
                return word if kinds is None else with_kind(word, self.rng.choice(kinds))

    def displaced(self, lane):
        chip = self.case.chip
        word = self.accepted_object(lane, [chip.dv_type])
        self.displaced_count += 1
        self.widened_count += widened(chip, lane, word)
        return word

    def mixed(self, lane):
        return self.displaced(lane) if self.rng.random() < self.displaced_rate else self.object(lane)

    def beats(self, fill=1.0):
        return [[self.mixed(lane) if self.rng.random() < fill else None for lane in range(LANES)]
                for _ in range(2)]

    def check(self, share):
        require(self.displaced_count > 0 and self.widened_count >= share * self.displaced_count,
                f"{self.case.name}: {self.widened_count} of {self.displaced_count} displaced objects widened")


def displaced_objects():
    case = Case("displaced_objects", 700, command_noise=True, revision="displaced")
    rng = case.rng
    type_mask = random_type_mask(rng)
    dv_type = rng.choice([kind for kind in range(64) if type_mask >> kind & 1])
    case.configure({"eta_base": 50, "curv_max": 30, "type_mask": type_mask,
                    "lanes": [realistic_lane(rng) for _ in range(LANES)]})
    case.write(DV_CONTROL, 1 | (dv_type << 8))
    write_per_lane(case, BEAM_HALF_DV, rng.sample(range(30, 160), LANES))
    eta_indices = list(range(24)) + [127]
    curvatures = list(range(-16, 17))
    load_tables(case, eta_indices, curvatures, lanes_differ=True)
    case.read(DV_CONTROL, rng.randrange(8))
    for lane in range(LANES + 1):
        case.read(BEAM_HALF_DV, lane)
    case.control(1)
    traffic = DisplacedTraffic(case, eta_indices, curvatures)

    # one displaced object alone, in every slot of both beats
    for beat in range(2):
        for lane in range(LANES):
            for _ in range(3):
                beats = [[None] * LANES, [None] * LANES]
                beats[beat][lane] = traffic.displaced(lane)
                case.crossing(beats, gap=rng.randrange(3))
    # every slot displaced
    for _ in range(8):
        case.crossing([[traffic.displaced(lane) for lane in range(LANES)] for _ in range(2)], gap=rng.randrange(2))
    # displaced objects beside other types in one crossing
    for _ in range(64):
        case.crossing(traffic.beats(fill=rng.choice([0.5, 1.0, 1.0])), gap=rng.choice([0, 0, 1]))
    traffic.check(0.75)
    case.wait(12)
    case.control(0)
    case.end()
    return [case]


def displaced_limits():
    case = Case("displaced_limits", 710, revision="displaced")
    rng = case.rng
    plain_type, dv_type = 5, 20
    widths = [[0, 255, 0, 255, 0, 255, 0, 255], [255, 0, 255, 0, 255, 0, 255, 0], [0] * LAYERS, [255] * LAYERS]
    lanes = [{"beam_half": 0, "bin_width": widths[lane], "phi_tol": [16 + lane] * LAYERS,
              "ring_bound": [even_bounds(layer, 28 + layer) for layer in range(LAYERS)]} for lane in range(LANES)]
    case.configure({"eta_base": 0, "curv_max": 1, "type_mask": (1 << plain_type) | (1 << dv_type) | (1 << 63),
                    "lanes": lanes})
    case.write(DV_CONTROL, 1 | (dv_type << 8))

    # z at both ends of the code range and in the middle
    rows = [[0, 255, 128, 1, 254, 127, 31, 224], [255, 0, 1, 254, 128, 127, 200, 60],
            [128, 128, 0, 255, 64, 192, 2, 253], [7, 248, 120, 136, 0, 0, 255, 255]]
    eta_words = {}
    for index, row in enumerate(rows):
        eta_words[2 * index] = pack_bytes(row[:4])
        eta_words[2 * index + 1] = pack_bytes(row[4:])
    case.load_table(ETA_TABLE, ALL_LANES, eta_words)
    case.load_table(CURV_TABLE, ALL_LANES, {0: 0, 1: random_curv_word(rng), 0xFF: random_curv_word(rng)})

    widened_count = 0
    for half, half_dv in (((0, 255, 0, 255), (255, 0, 255, 0)), ((255, 0, 255, 0), (0, 255, 0, 255))):
        case.control(0)
        write_per_lane(case, BEAM_HALF, list(half))
        write_per_lane(case, BEAM_HALF_DV, list(half_dv))
        for lane in range(LANES):
            case.read(BEAM_HALF_DV, lane)
        case.control(1)
        for lane in range(LANES):
            for index in range(len(rows)):
                for kind in (dv_type, plain_type):
                    word = pack_object(index, rng.randrange(1024), rng.choice([0, 1, -1]), kind)
                    beats = [[None] * LANES, [None] * LANES]
                    beats[(index + lane) % 2][lane] = word
                    case.crossing(beats, gap=rng.randrange(2))
                    if kind == dv_type and widened(case.chip, lane, word):
                        widened_count += 1
        for _ in range(6):
            case.crossing([[pack_object(rng.randrange(len(rows)), rng.randrange(1024), 0,
                                        rng.choice([dv_type, plain_type, 63])) for _ in range(LANES)]
                           for _ in range(2)])
    require(widened_count >= 16, f"displaced_limits: {widened_count} displaced objects widened")
    case.wait(12)
    case.control(0)
    case.end()
    return [case]


def displaced_off():
    case = Case("displaced_off", 720, command_noise=True, revision="displaced")
    rng = case.rng
    chip = case.chip
    type_mask = random_type_mask(rng) | 1
    kinds = [kind for kind in range(64) if type_mask >> kind & 1]
    rejected_kind = rng.choice([kind for kind in range(64) if not type_mask >> kind & 1])
    traffic_kind, unused_kind = rng.sample(kinds[1:], 2)
    case.configure({"eta_base": 20, "curv_max": 40, "type_mask": type_mask,
                    "lanes": [realistic_lane(rng) for _ in range(LANES)]})
    write_per_lane(case, BEAM_HALF_DV, [200, 180, 160, 255])
    eta_indices = list(range(16)) + [127]
    curvatures = list(range(-12, 13))
    load_tables(case, eta_indices, curvatures, lanes_differ=True)
    case.read(DV_CONTROL, rng.randrange(8))
    traffic = DisplacedTraffic(case, eta_indices, curvatures, reject_rate=0.1)

    def part(control, object_kinds, crossings=24, share=0.7):
        """Crossings whose objects mostly carry object_kinds; returns how many would widen if enabled."""
        case.control(0)
        if control is not None:
            case.write(DV_CONTROL, control)
            case.read(DV_CONTROL, rng.randrange(8))
        case.control(1)
        would = 0
        for _ in range(crossings):
            beats = []
            for _ in range(2):
                beat = []
                for lane in range(LANES):
                    if rng.random() < share:
                        word = traffic.accepted_object(lane, object_kinds)
                    else:
                        word = traffic.object(lane) if rng.random() < 0.8 else None
                    if word is not None and chip.accepted(word, run=1):
                        saved = chip.dv_enable, chip.dv_type
                        chip.dv_enable, chip.dv_type = 1, word & 0x3F
                        would += widened(chip, lane, word)
                        chip.dv_enable, chip.dv_type = saved
                    beat.append(word)
                beats.append(beat)
            case.crossing(beats, gap=rng.choice([0, 0, 1, 2]))
        return would

    # DV_CONTROL at reset: type-0 objects keep BEAM_HALF
    require(part(None, [0]) > 0, "displaced_off: no type-0 object would widen")
    # the enable off with a type that the traffic carries
    require(part(traffic_kind << 8, [traffic_kind]) > 0, "displaced_off: no object of the off type would widen")
    # the enable on with a type that TYPE_MASK rejects, or that no object carries
    part(1 | (rejected_kind << 8), [rejected_kind])
    part(1 | (unused_kind << 8), [kind for kind in kinds if kind != unused_kind])
    # and on with the traffic's type, so that the same objects widen
    part(1 | (traffic_kind << 8), [traffic_kind], crossings=12)
    case.wait(12)
    case.control(0)
    case.read(DV_CONTROL, rng.randrange(8))
    case.end()
    return [case]


def displaced_registers():
    case = Case("displaced_registers", 730, command_noise=True, revision="displaced")
    rng = case.rng

    # reset values, also of lanes that do not exist
    case.read(DV_CONTROL, rng.randrange(8))
    for lane in range(8):
        case.read(BEAM_HALF_DV, lane)

    # every bit, then the fields alone
    for value in (0xFFFFFFFF, 0xFFFFC0FE, 0x00003F00, 0x00000001, 0x00002A01):
        case.write(DV_CONTROL, value)
        case.read(DV_CONTROL, rng.randrange(8))
    case.write(BEAM_HALF_DV, 0xFFFFFFFF)
    for lane in range(LANES + 1):
        case.read(BEAM_HALF_DV, lane)
    case.write(BEAM_HALF_DV, 0xFFFFFF00)
    case.read(BEAM_HALF_DV, rng.randrange(LANES))

    # one lane at a time, with BEAM_HALF beside it
    for lane in range(LANES):
        case.control(0, 1 << lane)
        case.write(BEAM_HALF_DV, rng.getrandbits(32))
        case.write(BEAM_HALF, rng.getrandbits(32))
    case.control(0, 0b0110)
    case.write(BEAM_HALF_DV, 0x5A)
    case.control(0)
    for lane in range(8):
        case.read(BEAM_HALF_DV, lane)
        case.read(BEAM_HALF, lane)

    # refused while running, and nothing changes; reads go on
    case.control(1, rng.randrange(16))
    case.read(STATUS)
    case.write(DV_CONTROL, 0x00000501)
    case.write(BEAM_HALF_DV, 0x000000C3)
    case.read(DV_CONTROL, rng.randrange(8))
    for lane in range(LANES):
        case.read(BEAM_HALF_DV, lane)
    case.read(STATUS)
    case.read(STATUS)
    case.control(0)
    case.write(DV_CONTROL, 0x00000501)
    case.write(BEAM_HALF_DV, 0x000000C3)
    case.read(DV_CONTROL, rng.randrange(8))
    for lane in range(LANES):
        case.read(BEAM_HALF_DV, lane)
    case.read(STATUS)
    case.end()
    return [case]


def displaced_traffic():
    """The directed runs' configuration with both registers set, and crossings with displaced objects."""
    def more_config(config):
        kinds = accepted_kinds(config.chip)
        config.write(DV_CONTROL, 1 | (kinds[len(kinds) // 2] << 8))
        write_per_lane(config, BEAM_HALF_DV, [48, 72, 96, 60])

    tables, config, _ = traffic_parts("displaced", more_config)
    require(tables.text("") == traffic_parts()[0].text(""), "displaced traffic: tables differ from the base's")
    config.name = "displaced_traffic_config"
    objects = Case("displaced_traffic_objects", 740, chip=config.chip)
    traffic = DisplacedTraffic(objects, list(range(8, 20)) + [0, 127], list(range(-12, 13)),
                               reject_rate=0.15, displaced_rate=0.3)
    for _ in range(256):
        objects.crossing(traffic.beats(fill=objects.rng.choice([1.0, 1.0, 0.75, 0.5])))
    traffic.check(0.75)
    objects.end()
    return [config, objects]


# rmap_eta_flag

def eta_flag_range():
    case = Case("eta_flag_range", 800, revision="eta_flag")
    rng = case.rng
    case.configure({"eta_base": 40, "curv_max": 8, "type_mask": (1 << 12) | (1 << 40),
                    "lanes": [realistic_lane(rng) for _ in range(LANES)]})
    # entries 0 and 127 differ, so a wrong clamp shows in the request
    case.load_table(ETA_TABLE, ALL_LANES, {0: pack_bytes([10, 20, 30, 40]), 1: pack_bytes([50, 60, 70, 80]),
                                           254: pack_bytes([200, 210, 220, 230]),
                                           255: pack_bytes([240, 250, 255, 190])})
    case.load_table(CURV_TABLE, ALL_LANES, {0: 0, 3: random_curv_word(rng)})
    case.read(STATUS)
    returned = set()
    for eta_base in (40, 0, 1, 127, 128, 255):
        case.control(0)
        case.write(ETA_BASE, eta_base)
        case.control(1)
        for eta in (eta_base - 1, eta_base, eta_base + 127, eta_base + 128):
            if not 0 <= eta <= 255:
                continue
            for beat in range(2):
                for lane in range(LANES):
                    beats = [[None] * LANES, [None] * LANES]
                    beats[beat][lane] = pack_object(eta, rng.randrange(1024), rng.choice([0, 3]), rng.choice([12, 40]))
                    case.crossing(beats, gap=rng.randrange(3))
                    returned.add(case.read(STATUS, rng.randrange(8)))
    require(returned == {0, ETA_RANGE}, f"eta_flag_range: status reads return {returned}")
    case.control(0)
    case.end()
    return [case]


def eta_flag_rejected():
    case = Case("eta_flag_rejected", 810, revision="eta_flag")
    rng = case.rng
    accepted, rejected = 7, 33
    type_mask = (random_type_mask(rng) | (1 << accepted)) & ~(1 << rejected)
    case.configure({"eta_base": 100, "curv_max": 20, "type_mask": type_mask,
                    "lanes": [realistic_lane(rng) for _ in range(LANES)]})
    eta_indices = [0, 1, 2, 64, 126, 127]
    curvatures = list(range(-20, 21))
    load_tables(case, eta_indices, curvatures, lanes_differ=False)
    case.control(1)
    outside = [0, 50, 99, 228, 255]
    empty = [[None] * LANES, [None] * LANES]

    def single(word, lane, beat):
        beats = [[None] * LANES, [None] * LANES]
        beats[beat][lane] = word
        case.crossing(beats, gap=rng.randrange(3))

    # rejected by the type cut
    for eta in outside:
        for lane in range(LANES):
            single(pack_object(eta, rng.randrange(1024), rng.randrange(-20, 21), rejected), lane, lane % 2)
    case.read(STATUS, rng.randrange(8))
    # rejected by the curvature cut
    for eta in outside:
        for lane in range(LANES):
            curvature = rng.choice([21, -21, 127, -127, -128, rng.randrange(22, 128)])
            single(pack_object(eta, rng.randrange(1024), curvature, accepted), lane, 1 - lane % 2)
    case.read(STATUS, rng.randrange(8))
    # in empty slots, alone and beside an accepted object inside the table
    for eta in outside:
        case.crossing(empty, gap=1, empty=pack_object(eta, rng.randrange(1024), 0, accepted))
        beats = [[None] * LANES, [None] * LANES]
        beats[rng.randrange(2)][rng.randrange(LANES)] = pack_object(100 + rng.choice(eta_indices), rng.randrange(1024),
                                                                   rng.randrange(-20, 21), accepted)
        case.crossing(beats, gap=rng.randrange(3), empty=pack_object(eta, rng.randrange(1024), 0, accepted))
    case.read(STATUS, rng.randrange(8))
    # in crossings processed with RUN = 0
    case.control(0)
    for eta in outside:
        case.crossing([[pack_object(eta, rng.randrange(1024), 0, accepted)] * LANES] * 2, gap=rng.randrange(3))
    case.read(STATUS, rng.randrange(8))
    case.control(1)
    # accepted objects at both ends of the table
    for eta in (100, 101, 226, 227):
        for lane in range(LANES):
            single(pack_object(eta, rng.randrange(1024), rng.randrange(-20, 21), accepted), lane, rng.randrange(2))
    require(case.read(STATUS, rng.randrange(8)) == 0, "eta_flag_rejected: a rejected object set ETA_RANGE")
    # and an accepted object just outside sets it
    single(pack_object(228, rng.randrange(1024), 0, accepted), rng.randrange(LANES), 1)
    require(case.read(STATUS, rng.randrange(8)) == ETA_RANGE, "eta_flag_rejected: the last object set nothing")
    case.read(STATUS, rng.randrange(8))
    case.control(0)
    case.end()
    return [case]


def eta_flag_probes():
    """Crossings for the directed runs, on the tables and configuration of the base's directed runs."""
    tables, config, _ = traffic_parts("eta_flag")
    require(tables.text("") + config.text("") == "".join(part.text("") for part in traffic_parts()[:2]),
            "eta_flag probes: tables or configuration differ from the base's")
    chip = config.chip
    eta_base = chip.eta_base
    inside_etas = [eta_base, eta_base + 127] + [eta_base + index for index in range(8, 20)]
    kinds = accepted_kinds(chip)
    other_kinds = [kind for kind in range(64) if kind not in kinds]

    def accepted_object(rng, lane, eta):
        while True:
            word = pack_object(eta, rng.randrange(1024), rng.randrange(-12, 13), rng.choice(kinds))
            try:
                chip.object_mask(lane, word)
                return word
            except UnloadedWord:
                continue

    def outside_eta(rng):
        return rng.randrange(0, eta_base) if rng.random() < 0.5 else rng.randrange(eta_base + 128, 256)

    # one accepted object outside the table: slot i % LANES of beat i // LANES
    single = Case("eta_flag_single", 820, chip=chip)
    rng = single.rng
    for beat in range(2):
        for lane in range(LANES):
            beats = [[None] * LANES, [None] * LANES]
            beats[beat][lane] = accepted_object(rng, lane, outside_eta(rng))
            single.crossing(beats)
    single.end()

    # nothing that sets the bit: accepted objects inside, rejected ones and empty slots outside
    inside = Case("eta_flag_inside", 821, chip=chip)
    rng = inside.rng
    for _ in range(32):
        beats = []
        for _ in range(2):
            beat = []
            for lane in range(LANES):
                pick = rng.random()
                if pick < 0.6:
                    beat.append(accepted_object(rng, lane, rng.choice(inside_etas)))
                elif pick < 0.75:
                    beat.append(pack_object(outside_eta(rng), rng.randrange(1024), 0, rng.choice(other_kinds)))
                elif pick < 0.9:
                    beat.append(pack_object(outside_eta(rng), rng.randrange(1024), rng.choice([13, -13, -128]),
                                            rng.choice(kinds)))
                else:
                    beat.append(None)
            beats.append(beat)
        inside.crossing(beats, empty=pack_object(outside_eta(rng), 0, 0, kinds[0]))
    inside.end()

    # at least one accepted object outside in every crossing
    outside = Case("eta_flag_outside", 822, chip=chip)
    rng = outside.rng
    for _ in range(32):
        beats = [[accepted_object(rng, lane, rng.choice(inside_etas)) if rng.random() < 0.5 else None
                  for lane in range(LANES)] for _ in range(2)]
        lane = rng.randrange(LANES)
        beats[rng.randrange(2)][lane] = accepted_object(rng, lane, outside_eta(rng))
        outside.crossing(beats)
    outside.end()
    return [single, inside, outside]


# rmap_layer_mask

def layer_mask_objects():
    """Single accepted objects on the tables and configuration of the base's directed runs.

    The layer mask changes no arithmetic of the model. The testbench builds its
    crossings from these objects, so it knows the mask of each beat, and clears
    the masked layers itself.
    """
    tables, config, _ = traffic_parts()
    chip = config.chip
    case = Case("layer_mask_objects", 900, chip=chip)
    eta_indices = list(range(8, 20)) + [0, 127]
    curvatures = list(range(-12, 13))
    traffic = Traffic(case, eta_indices, curvatures, reject_rate=0.0)
    for lane in range(LANES):
        for _ in range(16):
            # objects that reach at least six layers, so that a masked layer shows
            while True:
                word = traffic.object(lane)
                mask = chip.object_mask(lane, word)
                if sum(1 for layer in range(LAYERS) if mask >> (64 * layer) & ((1 << 64) - 1)) >= 6:
                    break
            beats = [[None] * LANES, [None] * LANES]
            beats[0][lane] = word
            case.crossing(beats)
    case.end()
    return [case]


BASE_BUILDERS = [workload, corners, sparse, registers, functools.partial(random_case, 1),
                 functools.partial(random_case, 2), traffic_parts]
REVISION_BUILDERS = {
    "displaced": [displaced_objects, displaced_limits, displaced_off, displaced_registers, displaced_traffic],
    "eta_flag": [eta_flag_range, eta_flag_rejected, eta_flag_probes],
}


def revision_cases(revision, base_texts, command):
    """A revision's own cases, and every base case whose expected values differ under its model."""
    cases = []
    for builder in BASE_BUILDERS:
        for case in builder(revision=revision):
            if case.text(command) != base_texts[case.name]:
                case.name = f"{revision}_base_{case.name}"
                cases.append(case)
    for builder in REVISION_BUILDERS[revision]:
        cases += builder()
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--revision", choices=["all"] + list(REVISIONS) + ["layer_mask"], default="all",
                        help="the base, one revision, or all (default)")
    arguments = parser.parse_args()
    self_test()
    os.makedirs(arguments.out, exist_ok=True)
    command = "python3 model/make_cases.py"
    base = [case for builder in BASE_BUILDERS for case in builder()]
    written = base if arguments.revision in ("all", "base") else []
    base_texts = {case.name: case.text(command) for case in base}
    for revision in REVISIONS[1:]:
        if arguments.revision in ("all", revision):
            written += revision_cases(revision, base_texts, command)
    if arguments.revision in ("all", "layer_mask"):
        written += layer_mask_objects()
    for case in written:
        print(case.save(arguments.out, command))


if __name__ == "__main__":
    main()
