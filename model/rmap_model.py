#!/usr/bin/env python3
"""Reference model of rmap and its revisions."""

LANES = 4
LAYERS = 8
RINGS = 8
SECTORS = 8

# register addresses (Tatoosh-RMAP interface, section Registers)
CONTROL = 0x00
STATUS = 0x01
ETA_BASE = 0x02
CURV_MAX = 0x03
TYPE_MASK_LO = 0x04
TYPE_MASK_HI = 0x05
TABLE_ADDR = 0x06
TABLE_DATA = 0x07
DV_CONTROL = 0x08
BEAM_HALF = 0x10
BIN_WIDTH_LO = 0x11
BIN_WIDTH_HI = 0x12
BEAM_HALF_DV = 0x13
PHI_TOL_LO = 0x14
PHI_TOL_HI = 0x15
RING_BOUND = 0x20

# STATUS.ETA_RANGE of rmap_eta_flag
ETA_RANGE = 0b100

# outcome bits of a frame's status byte
DONE = 0b001
REFUSED = 0b010
LATE = 0b100

ETA_TABLE = 0
CURV_TABLE = 1
ALL_LANES = (1 << LANES) - 1

# the base and its two ECO revisions, each made on the base alone
REVISIONS = ("base", "displaced", "eta_flag")


class UnloadedWord(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_object(eta, phi, curvature, kind):
    return ((eta & 0xFF) << 24) | ((phi & 0x3FF) << 14) | ((curvature & 0xFF) << 6) | (kind & 0x3F)


def unpack_object(word):
    return (word >> 24) & 0xFF, (word >> 14) & 0x3FF, signed(word >> 6, 8), word & 0x3F


class Lane:
    def __init__(self):
        self.beam_half = 0
        self.beam_half_dv = 0
        self.bin_width = [0] * LAYERS
        self.phi_tol = [0] * LAYERS
        self.ring_bound = [[0] * RINGS for _ in range(LAYERS)]
        # None marks a word that was never written (the SRAMs have no reset)
        self.eta = [None] * 256
        self.curv = [None] * 256


class Rmap:
    """Register state, tables and request arithmetic of one chip, after the
    Tatoosh-RMAP specification, sections Function and Revisions."""

    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.lanes = [Lane() for _ in range(LANES)]
        self.core_reset()

    def core_reset(self):
        # the tables keep their contents
        self.run = 0
        self.status = 0
        self.lane_mask = ALL_LANES
        self.eta_base = 0
        self.curv_max = 0
        self.type_mask = 0
        self.table_word = 0
        self.table_select = ETA_TABLE
        self.table_lanes = ALL_LANES
        self.dv_enable = 0
        self.dv_type = 0
        for lane in self.lanes:
            lane.beam_half = 0
            lane.beam_half_dv = 0
            lane.bin_width = [0] * LAYERS
            lane.phi_tol = [0] * LAYERS
            lane.ring_bound = [[0] * RINGS for _ in range(LAYERS)]

    # register access

    def write(self, address, data):
        """Return the outcome of a ring write that reaches the core."""
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.run = data & 1
            self.lane_mask = (data >> 8) & ALL_LANES
            return DONE
        if self.run:
            self.status |= REFUSED
            return REFUSED
        if address == ETA_BASE:
            self.eta_base = data & 0xFF
        elif address == CURV_MAX:
            self.curv_max = data & 0xFF
        elif address == TYPE_MASK_LO:
            self.type_mask = (self.type_mask & ~0xFFFFFFFF) | data
        elif address == TYPE_MASK_HI:
            self.type_mask = (self.type_mask & 0xFFFFFFFF) | (data << 32)
        elif address == TABLE_ADDR:
            self.table_word = data & 0xFF
            self.table_select = (data >> 8) & 1
            self.table_lanes = (data >> 16) & ALL_LANES
        elif address == DV_CONTROL and self.revision == "displaced":
            self.dv_enable = data & 1
            self.dv_type = (data >> 8) & 0x3F
        elif address == TABLE_DATA:
            for index, lane in enumerate(self.lanes):
                if self.table_lanes >> index & 1:
                    table = lane.curv if self.table_select else lane.eta
                    table[self.table_word] = data
            self.table_word = (self.table_word + 1) & 0xFF
        elif 0x10 <= address <= 0x2F:
            if address == BEAM_HALF_DV and self.revision != "displaced":
                return DONE
            for index, lane in enumerate(self.lanes):
                if self.lane_mask >> index & 1:
                    self._write_lane(lane, address, data)
        return DONE

    @staticmethod
    def _write_lane(lane, address, data):
        byte = [(data >> (8 * j)) & 0xFF for j in range(4)]
        if address == BEAM_HALF:
            lane.beam_half = byte[0]
        elif address == BEAM_HALF_DV:
            lane.beam_half_dv = byte[0]
        elif address in (BIN_WIDTH_LO, BIN_WIDTH_HI):
            base = 4 * (address - BIN_WIDTH_LO)
            lane.bin_width[base:base + 4] = byte
        elif address in (PHI_TOL_LO, PHI_TOL_HI):
            base = 4 * (address - PHI_TOL_LO)
            lane.phi_tol[base:base + 4] = byte
        elif address >= RING_BOUND:
            layer, half = divmod(address - RING_BOUND, 2)
            lane.ring_bound[layer][4 * half:4 * half + 4] = byte

    def read(self, address, lane_number=0):
        """Return (outcome, data) of a ring read that reaches the core."""
        if address == STATUS:
            value = self.status
            self.status = 0
            return DONE, value
        if address == TABLE_DATA:
            if self.run:
                self.status |= REFUSED
                return REFUSED, None
            value = 0
            if lane_number < LANES:
                lane = self.lanes[lane_number]
                table = lane.curv if self.table_select else lane.eta
                value = table[self.table_word]
                if value is None:
                    raise UnloadedWord(f"read of unloaded word {self.table_word} in lane {lane_number}")
            self.table_word = (self.table_word + 1) & 0xFF
            return DONE, value
        return DONE, self.peek(address, lane_number)

    def peek(self, address, lane_number=0):
        """Register value as a read would return it, without side effects."""
        if address == CONTROL:
            return self.run | (self.lane_mask << 8)
        if address == ETA_BASE:
            return self.eta_base
        if address == CURV_MAX:
            return self.curv_max
        if address == TYPE_MASK_LO:
            return self.type_mask & 0xFFFFFFFF
        if address == TYPE_MASK_HI:
            return self.type_mask >> 32
        if address == TABLE_ADDR:
            return self.table_word | (self.table_select << 8) | (self.table_lanes << 16)
        if address == DV_CONTROL and self.revision == "displaced":
            return self.dv_enable | (self.dv_type << 8)
        if 0x10 <= address <= 0x2F:
            if lane_number >= LANES:
                return 0
            lane = self.lanes[lane_number]
            if address == BEAM_HALF:
                return lane.beam_half
            if address == BEAM_HALF_DV and self.revision == "displaced":
                return lane.beam_half_dv
            if address in (BIN_WIDTH_LO, BIN_WIDTH_HI):
                return pack_bytes(lane.bin_width[4 * (address - BIN_WIDTH_LO):][:4])
            if address in (PHI_TOL_LO, PHI_TOL_HI):
                return pack_bytes(lane.phi_tol[4 * (address - PHI_TOL_LO):][:4])
            if address >= RING_BOUND:
                layer, half = divmod(address - RING_BOUND, 2)
                return pack_bytes(lane.ring_bound[layer][4 * half:4 * half + 4])
        if address == STATUS:
            return self.status
        return 0

    # request arithmetic

    def accepted(self, word, run=None):
        _, _, curvature, kind = unpack_object(word)
        run = self.run if run is None else run
        return bool(run) and bool(self.type_mask >> kind & 1) and abs(curvature) <= self.curv_max

    def displaced(self, word):
        """The object takes BEAM_HALF_DV in rmap_displaced."""
        kind = word & 0x3F
        return self.revision == "displaced" and bool(self.dv_enable) and kind == self.dv_type

    def outside_table(self, word):
        """The eta lies outside the eta table, which rmap_eta_flag reports."""
        eta = (word >> 24) & 0xFF
        return eta < self.eta_base or eta > self.eta_base + 127

    def object_mask(self, lane_number, word):
        """512-bit mask of one accepted object, bit 64k + 8r + s."""
        eta, phi, curvature, _ = unpack_object(word)
        lane = self.lanes[lane_number]
        index = min(max(eta - self.eta_base, 0), 127)
        words = [lane.eta[2 * index], lane.eta[2 * index + 1]]
        bends = lane.curv[curvature & 0xFF]
        if None in words:
            raise UnloadedWord(f"eta entry {index} of lane {lane_number}")
        if bends is None:
            raise UnloadedWord(f"curvature code {curvature & 0xFF} of lane {lane_number}")
        half = lane.beam_half_dv if self.displaced(word) else lane.beam_half
        mask = 0
        for layer in range(LAYERS):
            z = (words[layer // 4] >> (8 * (layer % 4))) & 0xFF
            bend = signed(bends >> (4 * layer), 4)
            rings = ring_select(z, half + lane.bin_width[layer], lane.ring_bound[layer])
            sectors = sector_select(phi, bend, lane.phi_tol[layer])
            mask |= layer_mask(rings, sectors) << (64 * layer)
        return mask

    def crossing(self, beats, run=None):
        """Request of one crossing: beats is two lists of LANES words or None.

        run overrides RUN for the mask only. ETA_RANGE follows the chip's own
        RUN, since a crossing processed with RUN = 0 accepts nothing.
        """
        mask = 0
        for beat in beats:
            for lane_number, word in enumerate(beat):
                if word is None:
                    continue
                if self.accepted(word, run):
                    mask |= self.object_mask(lane_number, word)
                if self.revision == "eta_flag" and self.accepted(word) and self.outside_table(word):
                    self.status |= ETA_RANGE
        return mask


def pack_bytes(values):
    return sum((value & 0xFF) << (8 * j) for j, value in enumerate(values))


def z_window(z, width):
    return max(0, z - width), min(255, z + width)


def ring_select(z, width, bounds):
    z_low, z_high = z_window(z, width)
    rings = []
    for ring in range(RINGS - 1):
        rings.append(bounds[ring] < bounds[ring + 1] and z_low < bounds[ring + 1] and z_high >= bounds[ring])
    rings.append(z_high >= bounds[RINGS - 1])
    return rings


def phi_window(phi, bend, tolerance):
    centre = (phi + 8 * bend) % 1024
    return (centre - tolerance) % 1024, (centre + tolerance) % 1024


def sector_select(phi, bend, tolerance):
    phi_low, phi_high = phi_window(phi, bend, tolerance)
    first, last = phi_low >> 7, phi_high >> 7
    return [(sector - first) % 8 <= (last - first) % 8 for sector in range(SECTORS)]


def layer_mask(rings, sectors):
    mask = 0
    for ring in range(RINGS):
        for sector in range(SECTORS):
            if rings[ring] and sectors[sector]:
                mask |= 1 << (8 * ring + sector)
    return mask


def request_beats(mask):
    """The two 256-bit request beats of a 512-bit mask."""
    return mask & ((1 << 256) - 1), mask >> 256


# worked examples of the specification

def self_test():
    # phi window through zero
    assert phi_window(1000, 5, 20) == (1020, 36)
    assert sector_select(1000, 5, 20) == [True] + [False] * 6 + [True]

    # ring 7 above the last boundary
    bounds = [32 * ring for ring in range(RINGS)]
    assert ring_select(240, 10, bounds) == [False] * 7 + [True]

    # out-of-order boundaries select nothing between them
    assert ring_select(100, 5, [0, 50, 200, 150, 180, 210, 230, 250])[2] is False

    # top of the z range and the clamp at zero
    assert z_window(250, 300) == (0, 255)
    assert ring_select(255, 0, bounds)[7]

    # magnitude of the most negative curvature
    chip = Rmap()
    chip.write(TYPE_MASK_LO, 1)
    chip.write(CURV_MAX, 127)
    chip.write(CONTROL, 1)
    assert not chip.accepted(pack_object(0, 0, -128, 0))
    chip.write(CONTROL, 0)
    chip.write(CURV_MAX, 128)
    chip.write(CONTROL, 1)
    assert chip.accepted(pack_object(0, 0, -128, 0))

    # eta index clamp, table layout and the outer product
    chip = Rmap()
    chip.write(ETA_BASE, 40)
    chip.write(TYPE_MASK_LO, 1 << 3)
    chip.write(CURV_MAX, 10)
    chip.write(RING_BOUND, pack_bytes(bounds[:4]))
    chip.write(RING_BOUND + 1, pack_bytes(bounds[4:]))
    chip.write(PHI_TOL_LO, 20)
    chip.write(TABLE_ADDR, 0 | (ETA_TABLE << 8) | (ALL_LANES << 16))
    chip.write(TABLE_DATA, 0x000000F0)
    chip.write(TABLE_DATA, 0)
    chip.write(TABLE_ADDR, 2 * 127 | (ETA_TABLE << 8) | (ALL_LANES << 16))
    chip.write(TABLE_DATA, 0x00000010)
    chip.write(TABLE_DATA, 0)
    chip.write(TABLE_ADDR, 0 | (CURV_TABLE << 8) | (ALL_LANES << 16))
    chip.write(TABLE_DATA, 0x00000005)
    chip.write(CONTROL, 1 | (ALL_LANES << 8))
    low = chip.object_mask(0, pack_object(10, 1000, 0, 3))
    assert low & 0xFFFFFFFFFFFFFFFF == 1 << (8 * 7 + 7) | 1 << (8 * 7 + 0)
    high = chip.object_mask(0, pack_object(200, 1000, 0, 3))
    assert high & 0xFFFFFFFFFFFFFFFF == 1 << (8 * 0 + 7) | 1 << (8 * 0 + 0)

    # register map
    chip = Rmap()
    assert chip.peek(CONTROL) == 0x00000F00
    assert chip.peek(TABLE_ADDR) == 0x000F0000
    chip.write(ETA_BASE, 0xFFFFFFFF)
    assert chip.peek(ETA_BASE) == 0xFF
    chip.write(TABLE_ADDR, 0xFFFFFFFF)
    assert chip.peek(TABLE_ADDR) == 0x000F01FF
    chip.write(TABLE_DATA, 0x12345678)
    assert chip.peek(TABLE_ADDR) & 0xFF == 0
    assert chip.peek(BEAM_HALF_DV) == 0 and chip.peek(DV_CONTROL) == 0
    chip.write(CONTROL, 1)
    assert chip.write(ETA_BASE, 1) == REFUSED
    assert chip.read(TABLE_DATA) == (REFUSED, None)
    assert chip.peek(CONTROL) == 1
    assert chip.read(STATUS) == (DONE, REFUSED)
    assert chip.read(STATUS) == (DONE, 0)

    # rmap_displaced: the window of the example in section Revisions
    chip = Rmap("displaced")
    chip.write(BEAM_HALF, 10)
    chip.write(BEAM_HALF_DV, 60)
    chip.write(BIN_WIDTH_LO, 5)
    chip.write(DV_CONTROL, 1 | (7 << 8))
    lane = chip.lanes[0]
    for kind, window in ((7, (35, 165)), (6, (85, 115))):
        half = lane.beam_half_dv if chip.displaced(pack_object(0, 0, 0, kind)) else lane.beam_half
        assert z_window(100, half + lane.bin_width[0]) == window
    chip.write(DV_CONTROL, 7 << 8)
    assert not chip.displaced(pack_object(0, 0, 0, 7))

    # rmap_displaced registers, and the same addresses elsewhere
    for revision, control, half in (("displaced", 0x3F01, 0xFF), ("base", 0, 0), ("eta_flag", 0, 0)):
        chip = Rmap(revision)
        chip.write(DV_CONTROL, 0xFFFFFFFF)
        chip.write(BEAM_HALF_DV, 0xFFFFFFFF)
        assert chip.peek(DV_CONTROL) == control and chip.peek(BEAM_HALF_DV, 3) == half
        assert chip.peek(BEAM_HALF_DV, LANES) == 0
        chip.write(CONTROL, 1)
        assert chip.write(DV_CONTROL, 0) == REFUSED and chip.write(BEAM_HALF_DV, 0) == REFUSED
        assert chip.peek(DV_CONTROL) == control
        chip.core_reset()
        assert chip.peek(DV_CONTROL) == 0 and chip.peek(BEAM_HALF_DV) == 0

    # rmap_eta_flag: the ends of the table for the examples in section Revisions
    chip = Rmap("eta_flag")
    for eta_base, below, above in ((40, 40, 88), (0, 0, 128), (1, 1, 127), (127, 127, 1), (128, 128, 0),
                                   (255, 255, 0)):
        chip.eta_base = eta_base
        found = [eta for eta in range(256) if chip.outside_table(pack_object(eta, 0, 0, 0))]
        assert len([eta for eta in found if eta < eta_base]) == below
        assert len([eta for eta in found if eta > eta_base]) == above
    chip.eta_base = 40
    assert not chip.outside_table(pack_object(40, 0, 0, 0)) and not chip.outside_table(pack_object(167, 0, 0, 0))

    # ETA_RANGE needs RUN = 1 and an accepted object, and clears on read
    chip = Rmap("eta_flag")
    for lane in chip.lanes:
        lane.eta = [0] * 256
        lane.curv = [0] * 256
    chip.write(TYPE_MASK_LO, 1)
    outside = pack_object(255, 0, 0, 0)
    chip.crossing([[outside] + [None] * (LANES - 1), [None] * LANES], run=1)
    assert chip.peek(STATUS) == 0
    chip.write(CONTROL, 1)
    chip.crossing([[None] * LANES, [pack_object(255, 0, 0, 1)] + [None] * (LANES - 1)])
    assert chip.peek(STATUS) == 0
    chip.crossing([[None] * LANES, [None] * (LANES - 1) + [outside]])
    assert chip.read(STATUS) == (DONE, ETA_RANGE)
    assert chip.read(STATUS) == (DONE, 0)
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
