# Pauridia-SPC reference model

import math

# Lane counts of the product (default) and of the derivative
LANES = 2
LANE_COUNTS = (2, 3)
SLOTS = 4 * LANES
SOURCES = 4
RING = 256
BLOCK = 16
TABLE_SIZE = 256
CANDIDATES_MAX = 256
SETS_MAX = 2

AMPLITUDE = 30000
KHZ_SCALE = 31414618
CORRECTION = 201

P_MAX = (1 << 17) - 1
RECIPROCAL_MAX = (1 << 17) - 1

RESET_RLS_CFG = 0x00001405
RESET_RLS_ENERGY = 109863

# The phase error is scaled by 2^6 before its shift, so that the reset shift
# of 20 gives a loop gain of 2^-14
PLL_SCALE = 6
RESET_RLS_P0 = 65536

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_RLS_CFG = 0x00C
ADDR_RLS_ENERGY = 0x010
ADDR_RLS_P0 = 0x014
ADDR_UPDATE_COUNT = 0x018
ADDR_COMMIT = 0x01C
ADDR_CAND_COUNT = 0x024
ADDR_SRC_FREQ = 0x040
ADDR_SRC_ORDER = 0x060
ADDR_L1_CENTER = 0x070
ADDR_L1_HALF_BW = 0x078
ADDR_L5_CENTER = 0x080
ADDR_L5_HALF_BW = 0x088
ADDR_WORK_FREQ = 0x090
ADDR_SLOT = 0x100
ADDR_SLOT_FREQ = 0x140
ADDR_SINCOS = 0x400
ADDR_CAPTURE = 0x800
ADDR_CANDIDATE = 0xC00

STATUS_SLOT_ERROR = 1 << 0
STATUS_RETUNE_DROPPED = 1 << 1
STATUS_ALIGNED = 1 << 2
STATUS_FILLED_L1 = 1 << 3
STATUS_FILLED_L5 = 1 << 4
STATUS_RETUNE_MERGED = 1 << 10

L1 = 0
L5 = 1


# Python's >> floors on negative numbers, which is the specification's >>>,
# so every arithmetic shift below is written as a plain >>.

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    # Round half up: shift one place short, add one and halve. A plain floor
    # would bias the phase loop downward under noise.
    return (((value << 1) >> shift) + 1) >> 1


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def khz_to_freq(khz):
    return (khz * KHZ_SCALE) >> 8


def slot_id(lane, j):
    return 4 * lane + j


def slot_band(spur):
    return (spur >> 1) & 1


def slot_lane(spur):
    return spur >> 2


def band_slots(band, lanes=LANES):
    return [spur for spur in range(4 * lanes) if slot_band(spur) == band]


def issue_cycle(spur, lanes=LANES):
    # Spread the updates over the block's 64 cycles
    return 4 * BLOCK * spur // (4 * lanes)


def identification(lanes=LANES):
    return 0x53500000 | lanes


def sincos_word(n, amplitude=AMPLITUDE):
    # Round to nearest, halves up
    angle = 2.0 * math.pi * n / TABLE_SIZE
    sin = math.floor(amplitude * math.sin(angle) + 0.5)
    cos = math.floor(amplitude * math.cos(angle) + 0.5)
    return ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)


def sincos_table(amplitude=AMPLITUDE):
    return [sincos_word(n, amplitude) for n in range(TABLE_SIZE)]


def correction(table_value, u):
    return (table_value * u * CORRECTION) >> 23


def reference(table, phi):
    word = table[phi >> 24]
    sin = sext(word >> 16, 16)
    cos = sext(word, 16)
    u = (phi >> 14) & 0x3FF
    ref_c = sat(cos - correction(sin, u), 16)
    ref_s = sat(sin + correction(cos, u), 16)
    return ref_c, ref_s


def rotate(ref_c, ref_s, wi, wq):
    e_i = (ref_c * wi - ref_s * wq) >> 16
    e_q = (ref_c * wq + ref_s * wi) >> 16
    return e_i, e_q


def candidate_word(source, order, band, freq, center, half_bw):
    harmonic = order * freq
    diff = harmonic - center
    in_band = 1 if abs(diff) < half_bw else 0
    return ((diff & MASK32) | (order << 52) | (source << 60)
            | (band << 62) | (in_band << 63))


def decode_candidate(word):
    return {
        "freq": word & MASK32,
        "order": (word >> 52) & 0xFF,
        "source": (word >> 60) & 0x3,
        "band": (word >> 62) & 0x1,
        "in_band": (word >> 63) & 0x1,
    }


def clip(value, bits, coverage, name):
    result = sat(value, bits)
    if coverage is not None and result != value:
        coverage[name] = coverage.get(name, 0) + 1
    return result


def rls_update(state, ci, cq, w_used, energy, lambda_shift, pll_shift,
               pll_enable, coverage=None):
    """One engine update; state is (wi, wq, p, c) and returns the new one.

    coverage, when given, counts the saturations by step name.
    """
    w_ei, w_eq, p, c_e = state

    # Steps 1 to 5, gain and covariance
    t = p * energy
    d = ((1 << 30) + t) >> 12
    r = min((1 << 35) // d, RECIPROCAL_MAX)
    g = (p * r) >> 17
    p_new = min(g + (g >> lambda_shift), P_MAX)
    if coverage is not None and r == RECIPROCAL_MAX:
        coverage["reciprocal_max"] = coverage.get("reciprocal_max", 0) + 1

    # Step 6, pending weight change
    v_i = clip(w_ei - w_used[0], 18, coverage, "sat_v")
    v_q = clip(w_eq - w_used[1], 18, coverage, "sat_v")

    # Step 7, corrected correlation
    k_i = clip(ci - ((energy * v_i) >> 16), 18, coverage, "sat_k")
    k_q = clip(cq - ((energy * v_q) >> 16), 18, coverage, "sat_k")

    # Steps 8 and 9, weight
    dw_i = (g * k_i) >> 14
    dw_q = (g * k_q) >> 14
    w_ei_new = clip(w_ei + dw_i, 18, coverage, "sat_w")
    w_eq_new = clip(w_eq + dw_q, 18, coverage, "sat_w")

    # Steps 10 and 11, phase loop
    err = dw_q * w_ei - dw_i * w_eq
    if pll_enable:
        step = clip(round_shift(err << PLL_SCALE, pll_shift), 12, coverage,
                    "sat_err")
        c_new = clip(c_e + step, 16, coverage, "sat_c")
    else:
        c_new = c_e
    return w_ei_new, w_eq_new, p_new, c_new


class Assignment:
    """One slot of a set: what the SLOT registers show."""

    __slots__ = ("enable", "restart", "freq", "source", "order", "gen")

    def __init__(self, enable=False, restart=False, freq=0, source=0,
                 order=0, gen=0):
        self.enable = enable
        self.restart = restart
        self.freq = freq
        self.source = source
        self.order = order
        self.gen = gen

    def key(self):
        return (self.source, self.order, self.freq)


class SpurSet:
    __slots__ = ("index", "slots", "frame", "candidates")

    def __init__(self, index, slots, frame, candidates):
        self.index = index
        self.slots = slots
        self.frame = frame
        self.candidates = candidates


class Slot:
    """Lane state of one spur slot and its engine state."""

    def __init__(self, spur, p0):
        self.spur = spur
        self.band = slot_band(spur)
        self.lane = slot_lane(spur)
        self.enable = False
        self.freq = 0
        self.source = 0
        self.order = 0
        self.gen = 0
        self.phi = 0
        self.wi = 0
        self.wq = 0
        self.c = 0
        self.staged = {}
        self.acc_i = 0
        self.acc_q = 0
        self.block_ok = False
        self.engine = (0, 0, p0, 0)
        self.estimate = (0, 0)
        self.ref = (0, 0)
        self.phase = 0
        self.handoffs_valid = 0
        self.coverage = {}

    def restart(self, p0):
        self.phi = 0
        self.wi = 0
        self.wq = 0
        self.c = 0
        self.staged.clear()
        self.engine = (0, 0, p0, 0)
        self.block_ok = False


class SpcModel:
    def __init__(self, lanes=LANES):
        if lanes not in LANE_COUNTS:
            raise ValueError("LANES must be one of %s" % (LANE_COUNTS,))
        self.lanes = lanes
        self.slot_count = 4 * lanes

        # Programmed registers
        self.ctrl_lanes = 0
        self.pll_enable = 0
        self.lambda_shift = RESET_RLS_CFG & 0x1F
        self.pll_shift = (RESET_RLS_CFG >> 8) & 0x1F
        self.energy = RESET_RLS_ENERGY
        self.p0 = RESET_RLS_P0
        self.src_freq = [0] * SOURCES
        self.src_freq_written = [False] * SOURCES
        self.src_order = [0] * SOURCES
        self.center = [0, 0]
        self.half_bw = [0, 0]
        self.table = [0] * TABLE_SIZE

        # Working configuration of the predictor
        self.work_freq = [0] * SOURCES
        self.work_order = [0] * SOURCES
        self.work_center = [0, 0]
        self.work_half_bw = [0, 0]

        # Sets and status
        self.newest = [Assignment() for _ in range(self.slot_count)]
        self.pending = []
        self.cand_table = []
        self.cand_count = 0
        self.commit_held = False
        self.retune_dropped = False
        self.retune_merged = False
        self.slot_error = False
        self.update_count = 0
        self.sets_allocated = 0
        self.sets_applied = 0
        self.retunes_dropped = 0

        # Frame state
        self.aligned = False
        self.frame = 0
        self.ring = [[None] * RING, [None] * RING]
        self.slots = [Slot(spur, self.p0) for spur in range(self.slot_count)]
        self.lane_on = [False] * lanes
        self.handoffs_valid = 0
        self.block_updates = []
        self.block_spurs = []
        self.applied_log = []
        self.restart_log = {}
        self.coverage = {}

    # APB side

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= MASK32
        if ADDR_SINCOS <= addr < ADDR_CAPTURE:
            if self.ctrl_lanes:
                return False
            self.table[(addr >> 2) & 0xFF] = data
            return True
        if addr == ADDR_CTRL:
            self.ctrl_lanes = data & ((1 << self.lanes) - 1)
            self.pll_enable = (data >> 8) & 1
            if not self.aligned:
                self.follow_lane_enable()
        elif addr == ADDR_STATUS:
            if data & STATUS_SLOT_ERROR:
                self.slot_error = False
            if data & STATUS_RETUNE_DROPPED:
                self.retune_dropped = False
            if data & STATUS_RETUNE_MERGED:
                self.retune_merged = False
        elif addr == ADDR_RLS_CFG:
            self.lambda_shift = data & 0x1F
            self.pll_shift = (data >> 8) & 0x1F
        elif addr == ADDR_RLS_ENERGY:
            self.energy = data & 0x1FFFF
        elif addr == ADDR_RLS_P0:
            self.p0 = data & 0x1FFFF
        elif addr == ADDR_COMMIT:
            if data & 1:
                self.commit()
        elif ADDR_SRC_FREQ <= addr < ADDR_SRC_ORDER:
            source = (addr - ADDR_SRC_FREQ) >> 3
            if addr & 4:
                low = self.src_freq[source] & MASK32
                self.src_freq[source] = ((data & 0xFF) << 32) | low
            else:
                high = self.src_freq[source] & ~MASK32
                self.src_freq[source] = high | data
            self.src_freq_written[source] = True
        elif ADDR_SRC_ORDER <= addr < ADDR_L1_CENTER:
            self.src_order[(addr - ADDR_SRC_ORDER) >> 2] = data & 0x8000FFFF
        elif addr in (ADDR_L1_CENTER, ADDR_L1_CENTER + 4,
                      ADDR_L5_CENTER, ADDR_L5_CENTER + 4):
            band = L1 if addr < ADDR_L5_CENTER else L5
            if addr & 4:
                low = self.center[band] & MASK32
                self.center[band] = ((data & 0xFF) << 32) | low
            else:
                high = self.center[band] & ~MASK32
                self.center[band] = high | data
        elif addr == ADDR_L1_HALF_BW:
            self.half_bw[L1] = data
        elif addr == ADDR_L5_HALF_BW:
            self.half_bw[L5] = data
        return True

    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return identification(self.lanes)
        if addr == ADDR_CTRL:
            return self.ctrl_lanes | (self.pll_enable << 8)
        if addr == ADDR_STATUS:
            return self.status()
        if addr == ADDR_RLS_CFG:
            return self.lambda_shift | (self.pll_shift << 8)
        if addr == ADDR_RLS_ENERGY:
            return self.energy
        if addr == ADDR_RLS_P0:
            return self.p0
        if addr == ADDR_UPDATE_COUNT:
            return self.update_count & MASK32
        if addr == ADDR_CAND_COUNT:
            return self.cand_count
        if ADDR_WORK_FREQ <= addr < ADDR_WORK_FREQ + 8 * SOURCES:
            freq = self.work_freq[(addr - ADDR_WORK_FREQ) >> 3]
            return (freq >> 32) & 0xFF if addr & 4 else freq & MASK32
        if ADDR_SLOT <= addr < ADDR_SLOT + 4 * self.slot_count:
            return self.slot_word((addr - ADDR_SLOT) >> 2)
        if ADDR_SLOT_FREQ <= addr < ADDR_SLOT_FREQ + 4 * self.slot_count:
            entry = self.newest[(addr - ADDR_SLOT_FREQ) >> 2]
            return entry.freq if entry.enable else 0
        raise ValueError("register 0x%03x is not modelled" % addr)

    def status(self):
        word = 0
        if self.slot_error:
            word |= STATUS_SLOT_ERROR
        if self.retune_dropped:
            word |= STATUS_RETUNE_DROPPED
        if self.aligned:
            word |= STATUS_ALIGNED
        if self.aligned and self.frame >= RING:
            word |= STATUS_FILLED_L1 | STATUS_FILLED_L5
        word |= len(self.pending) << 6
        if self.retune_merged:
            word |= STATUS_RETUNE_MERGED
        return word

    def slot_word(self, spur):
        entry = self.newest[spur]
        word = entry.gen & 0x7
        if entry.enable:
            word |= (1 << 31) | (slot_band(spur) << 30)
            word |= (entry.source << 28) | (entry.order << 20)
        return word

    # Harmonic predictor

    def start_pass(self, commit, retunes):
        # Copy the programmed configuration on commit
        if commit:
            for source in range(SOURCES):
                self.work_order[source] = self.src_order[source]
                if self.src_freq_written[source]:
                    self.work_freq[source] = self.src_freq[source]
                    self.src_freq_written[source] = False
            self.work_center = list(self.center)
            self.work_half_bw = list(self.half_bw)

        # Apply retunes in arrival order
        for data in retunes:
            source = (data >> 22) & 0x3
            self.work_freq[source] = khz_to_freq(data & 0x3FFFFF)

        return self.run_pass()

    def run_pass(self):
        table = []
        for source in range(SOURCES):
            word = self.work_order[source]
            if not word >> 31:
                continue
            order_min = word & 0xFF
            order_max = (word >> 8) & 0xFF
            for order in range(order_min, order_max + 1):
                for band in (L1, L5):
                    if len(table) == CANDIDATES_MAX:
                        break
                    table.append(candidate_word(
                        source, order, band, self.work_freq[source],
                        self.work_center[band], self.work_half_bw[band]))
        self.cand_table = table
        self.cand_count = len(table)
        return self.select(table)

    def select(self, table):
        previous = self.newest
        slots = [None] * self.slot_count
        for band in (L1, L5):
            chosen = []
            for word in table:
                fields = decode_candidate(word)
                if fields["in_band"] and fields["band"] == band:
                    chosen.append(fields)
                    if len(chosen) == 2 * self.lanes:
                        break

            # Keep matching slots of the newest earlier set
            rest = []
            for fields in chosen:
                key = (fields["source"], fields["order"], fields["freq"])
                kept = False
                for spur in band_slots(band, self.lanes):
                    old = previous[spur]
                    if slots[spur] is None and old.enable and old.key() == key:
                        slots[spur] = Assignment(True, False, old.freq,
                                                 old.source, old.order,
                                                 old.gen)
                        kept = True
                        break
                if not kept:
                    rest.append(fields)

            # Fill free slots in ascending order
            free = [spur for spur in band_slots(band, self.lanes)
                    if slots[spur] is None]
            for spur, fields in zip(free, rest):
                slots[spur] = Assignment(True, True, fields["freq"],
                                         fields["source"], fields["order"],
                                         (previous[spur].gen + 1) & 0x7)

            # Disable slots left empty
            for spur in band_slots(band, self.lanes):
                if slots[spur] is None:
                    slots[spur] = Assignment(False, False, 0, 0, 0,
                                             previous[spur].gen)
        return slots

    def allocate(self, commit, retunes):
        used = {spur_set.index for spur_set in self.pending}
        index = min({0, 1} - used)
        slots = self.start_pass(commit, retunes)
        spur_set = SpurSet(index, slots, self.frame if self.aligned else -1,
                           list(self.cand_table))
        self.newest = slots
        self.pending.append(spur_set)
        self.sets_allocated += 1
        return spur_set

    def commit(self):
        if self.aligned:
            self.commit_held = True
            return
        self.allocate(True, [])
        self.apply_set(self.pending.pop(0), -1)

    def retune(self, data):
        """A retune before alignment, applied when its pass ends."""
        if self.aligned:
            raise ValueError("retunes after alignment go through step()")
        self.allocate(False, [data])
        self.apply_set(self.pending.pop(0), -1)

    # Reconstruction lanes

    def apply_set(self, spur_set, frame):
        for spur, entry in enumerate(spur_set.slots):
            slot = self.slots[spur]
            if entry.restart:
                self.restart_log[frame, spur] = sorted(slot.staged)
                slot.restart(self.p0)
                slot.enable = True
                slot.freq = entry.freq
                slot.source = entry.source
                slot.order = entry.order
                slot.gen = entry.gen
            elif entry.enable:
                slot.enable = True
            else:
                slot.enable = False
                slot.block_ok = False
        self.sets_applied += 1
        self.applied_log.append((frame, spur_set))

    def lane_enabled(self, lane):
        return (self.ctrl_lanes >> lane) & 1

    def follow_lane_enable(self):
        # A lane that is switched on restarts its slots, which makes the
        # hand-off of the block invalid, the block's first frame included.
        for lane in range(self.lanes):
            enabled = bool(self.lane_enabled(lane))
            if enabled and not self.lane_on[lane]:
                for slot in self.slots:
                    if slot.lane == lane:
                        slot.restart(self.p0)
            self.lane_on[lane] = enabled

    def block_boundary(self, frame):
        # Hand off the block that just ended
        if frame > 0:
            spurs = []
            for slot in self.slots:
                if slot.block_ok:
                    counts = {}
                    ci = clip(slot.acc_i >> 17, 18, counts, "sat_corr")
                    cq = clip(slot.acc_q >> 17, 18, counts, "sat_corr")
                    slot.engine = rls_update(
                        slot.engine, ci, cq, (slot.wi, slot.wq),
                        self.energy, self.lambda_shift, self.pll_shift,
                        self.pll_enable, counts)
                    for name, count in counts.items():
                        for coverage in (self.coverage, slot.coverage):
                            coverage[name] = coverage.get(name, 0) + count
                    slot.handoffs_valid += 1
                    spurs.append(slot.spur)
                    w_ei, w_eq, _, c_e = slot.engine
                    slot.staged[frame + 2 * BLOCK] = (w_ei, w_eq, c_e,
                                                       slot.gen)
                    self.update_count += 1
                    self.handoffs_valid += 1
            self.block_updates.append(len(spurs))
            self.block_spurs.append(spurs)

        # Load staged updates due at this boundary
        for slot in self.slots:
            staged = slot.staged.pop(frame, None)
            if staged is not None and staged[3] == slot.gen:
                slot.wi, slot.wq, slot.c = staged[0], staged[1], staged[2]

        # Start the new block
        for slot in self.slots:
            slot.acc_i = 0
            slot.acc_q = 0
            slot.block_ok = slot.enable and bool(self.lane_enabled(slot.lane))

    # Frames

    def step(self, l1=None, l5=None, retunes=()):
        """Run one frame; l1 and l5 are (i, q) or None, retunes in order.

        Returns the frame's output (v1, i1, q1, v5, i5, q5).
        """
        if not self.aligned:
            if l1 is None:
                raise ValueError("the aligning frame needs an L1 sample")
            self.aligned = True
        frame = self.frame

        if frame % BLOCK == 0:
            self.block_boundary(frame)

        # Read the look-ahead entries
        entries = [None, None]
        if frame >= RING:
            entries = [self.ring[band][frame % RING] for band in (L1, L5)]

        # Apply a marked set
        if entries[L1] is not None and entries[L1][3]:
            spur_set = self.pending.pop(0)
            if spur_set.index != entries[L1][4]:
                raise RuntimeError("mark index does not match the queue")
            self.apply_set(spur_set, frame)

        # Restart lanes switched on, hold disabled lanes in restart
        self.follow_lane_enable()
        for slot in self.slots:
            if not self.lane_enabled(slot.lane):
                slot.restart(self.p0)

        # Reference and spur sum per band
        sums = [[0, 0], [0, 0]]
        for slot in self.slots:
            if slot.enable and self.lane_enabled(slot.lane):
                ref_c, ref_s = reference(self.table, slot.phi)
                e_i, e_q = rotate(ref_c, ref_s, slot.wi, slot.wq)
                sums[slot.band][0] += e_i
                sums[slot.band][1] += e_q
                slot.ref = (ref_c, ref_s)
                slot.estimate = (e_i, e_q)
                slot.phase = slot.phi
            else:
                slot.ref = (0, 0)
                slot.estimate = (0, 0)

        # Subtract and saturate
        outputs = []
        residual = [None, None]
        for band in (L1, L5):
            entry = entries[band]
            if entry is not None and entry[0]:
                y_i = clip((entry[1] << 4) - sums[band][0], 16,
                           self.coverage, "sat_y")
                y_q = clip((entry[2] << 4) - sums[band][1], 16,
                           self.coverage, "sat_y")
                residual[band] = (y_i, y_q)
                outputs += [1, y_i, y_q]
            else:
                outputs += [0, 0, 0]

        # Correlate valid frames
        for slot in self.slots:
            y = residual[slot.band]
            if y is None:
                slot.block_ok = False
                continue
            if slot.enable:
                ref_c, ref_s = slot.ref
                slot.acc_i += y[0] * ref_c + y[1] * ref_s
                slot.acc_q += y[1] * ref_c - y[0] * ref_s

        # Advance the NCOs
        for slot in self.slots:
            slot.phi = (slot.phi + slot.freq + slot.c) & MASK32

        # Write the look-ahead entries
        for band, sample in ((L1, l1), (L5, l5)):
            if sample is None:
                self.ring[band][frame % RING] = [0, 0, 0, 0, 0]
            else:
                i = sext(sample[0], 12)
                q = sext(sample[1], 12)
                self.ring[band][frame % RING] = [1, i, q, 0, 0]

        # Merge the frame's retunes into a set
        # A source retuned twice is flagged even when the frame is dropped.
        sources = [(data >> 22) & 3 for data in retunes]
        if len(set(sources)) < len(sources):
            self.retune_merged = True
        commit = self.commit_held and len(self.pending) < SETS_MAX
        if retunes or commit:
            if len(self.pending) == SETS_MAX:
                self.retune_dropped = True
                self.retunes_dropped += len(retunes)
            else:
                self.commit_held = False
                spur_set = self.allocate(commit, list(retunes))
                for band in (L1, L5):
                    self.ring[band][frame % RING][3] = 1
                    self.ring[band][frame % RING][4] = spur_set.index

        self.frame += 1
        return tuple(outputs)
