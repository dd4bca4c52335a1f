#!/usr/bin/env python3
import copy
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import flambeau_model as fm

# TIMING SHARED WITH THE BENCH
K = 36
LEAD = 8                     # pixel clocks from fv rise to the first line
TRAIL = 4                    # pixel clocks from the last lv fall to fv fall
CORE_PERIOD_NS = 9.434
PIX_PERIOD_NS = 20.202
RING_PERIOD_NS = 100.0
GRID_BUILD_CLOCKS = 20100
CURVE_BUILD_CLOCKS = 6400
CLEAR_CLOCKS = 1600
RESET_NS = 400
TWICE_CORE = 1               # pixel period code: exactly two core periods
SHORTEST_BLANKING_CLOCKS = 20200  # end of a padding line to the next first line

# Load edges after the launch of a frame's first pixel. The core starts the
# frame about four pixel clocks after that edge, so steps of 2.5 ns across two
# core clocks put some loads in the holding register just before the frame
# start and their handshake just after it.
LOAD_OFFSETS_PS = [40000] + list(range(56000, 76000, 2500)) + [100000]

# Load edges after the launch of a frame's first pixel, 600 pixel clocks after
# its fv rise. The handshake of some lands just before the pop of the frame's
# first word, of some in the cycle of that pop, and of some just after it.
FIRST_WORD_OFFSETS_PS = list(range(0, 40000, 5000))

# Load edges after the third pixel clock of a frame, when its first word has
# been written to the input FIFO but may not have been read
FIRST_WORD_RESET_OFFSETS_PS = list(range(0, 20000, 5000))

# Pixel clocks from the end of the padding line to a load whose handshake
# lands near the middle of the 153 knots of a default build
DEFAULT_BUILD_LANDING = 84

# Quarter core clocks from frame_end reaching irq to a held load whose
# handshake lands in the cycle that decides the build after the frame. The
# drain's 96 clocks start at the pop that raises the cause, irq follows two
# clocks later, and the request synchronizer adds two more.
DECIDING_QUARTERS = 370

# Quarter core clocks from frame_end reaching irq to an rst_n early, midway
# and late in the 96-clock drain after a complete frame, of which about 94
# clocks are left when irq rises, and to a load that sets core_soft_reset
# midway. The quarter keeps each edge off the core clock's.
DRAIN_RESET_QUARTERS = [9, 177, 345]
DRAIN_LOAD_QUARTERS = 161

# Test clock of the capture mode
TEST_CLOCK_PS = 40000

# BENCH MEMORIES
MAX_STEPS = 512
MAX_FRAMES = 128
MAX_RINGS = 64
MAX_PIXELS = 262144

# BENCH STEPS
STEP_END = 0
STEP_RING = 1
STEP_FRAME = 2
STEP_RING_FORK = 3
STEP_RING_JOIN = 4
STEP_FRAME_EVENT = 5
STEP_RING_THEN_RESET = 6
STEP_RESET = 7
STEP_PIX_CLOCK = 8
STEP_CORE_CLOCK = 9
STEP_WAIT = 10
STEP_STATUS = 11
STEP_JUNK = 12
STEP_FIGURES = 13
STEP_WATCHDOG = 14
STEP_CAPTURE = 15

EVENT_RESET = 1
EVENT_LOAD = 2
EVENT_LAND = 3
EVENT_DRAIN_RESET = 4
EVENT_DRAIN_LOAD = 5

FIGURE_LATENCY = 1
FIGURE_WINDOW = 2
FIGURE_THROUGHPUT = 4
FIGURE_BUILDS = 8
FIGURE_GRID = 16

FULL_MASK = (1 << fm.RING_BITS) - 1
HOLDING_MASK = (1 << 472) - 1
OFFSET_MASK = ((1 << 40) - 1) << 480
UNSURE_AFTER_CORE_RESET = 0xE0

WORD = 0xFFFFFFFF

# SCENES
NORMAL, FLAT, SATURATED, DARK, SPARSE, MOTION, SINGLE, RAMP = range(8)
NATURAL_MODES = [NORMAL] * 9 + [FLAT, SATURATED, DARK, SPARSE, MOTION, SINGLE, NORMAL]
GRID_MODES = [NORMAL, NORMAL, FLAT, SATURATED, DARK, SPARSE, SINGLE, MOTION]
HISTOGRAM_MODES = [FLAT, FLAT, NORMAL, SATURATED]


def mix(x, y, seed, scene):
    h = ((x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ (seed * 0xC2B2AE3D) ^ (scene * 0x27D4EB2F)) & WORD
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & WORD
    h ^= h >> 12
    h = (h * 0x297A2D39) & WORD
    h ^= h >> 15
    return h


def cell_mode(scene, seed, a, b):
    if scene == 0:
        return NATURAL_MODES[(mix(a, b, seed, 16) >> 7) & 15]
    if scene == 1:
        return GRID_MODES[(mix(a >> 1, b >> 1, seed, 17) >> 9) & 7]
    if scene == 2:
        return HISTOGRAM_MODES[(mix(a, b, seed, 18) >> 11) & 3]
    if b == 3:
        return MOTION
    if b == 6:
        return SATURATED
    return RAMP


def sample(scene, seed, x, y, width, height):
    """Large and small sample that the bench drives at (x, y)."""
    cell_w = width // 16
    cell_h = height // 8
    a = min(x // cell_w, 15)
    b = min(y // cell_h, 7)
    channel = 2 * (y & 1) + (x & 1)
    ratio = 2048 + 640 * channel + ((a * 37 + b * 53 + seed * 101) & 1023)
    h = mix(x, y, seed, scene)
    mode = cell_mode(scene, seed, a, b)
    if mode == SPARSE:
        mode = NORMAL if ((h >> 20) & 31) == 0 else SATURATED
    if mode == SINGLE:
        if x - a * cell_w < 2 and y - b * cell_h < 2:
            return 3800, 1
        mode = SATURATED
    if mode == NORMAL:
        small = 4 + (x * 3 + y * 5 + seed * 17 + (h & 15)) % 300
        large = min(((small * ratio) >> 8) + ((h >> 4) & 7), 4095)
    elif mode == FLAT:
        small = 40 + 24 * ((a + 3 * b + seed) & 7)
        large = min((small * ratio) >> 8, 4095)
    elif mode == SATURATED:
        small = 300 + ((h >> 4) & 1023)
        large = 4095 - ((h >> 16) & 63)
    elif mode == DARK:
        small = 0
        large = (h >> 8) & 31
    elif mode == MOTION:
        large = h & 4095
        small = (h >> 12) & 1023
    else:
        large = ((x * 4096) // width + y * 37 + seed * 11 + (h & 7)) & 4095
        small = (large << 8) // ratio + ((h >> 3) & 3)
    return large, small


# CONFIGURATIONS

def config(width, height, **changes):
    fields = fm.default_config()
    fields.update(fm.steps_for(width, height))
    fields.update(changes)
    return fields


def fields_of(word):
    fields = {}
    for name, low, width, _ in fm.RING_FIELDS:
        fields[name] = (word >> low) & ((1 << width) - 1)
    return fields


def pattern(odd):
    word = 0
    for bit in range(fm.RING_BITS):
        if bit % 2 == odd:
            word |= 1 << bit
    word &= ~(3 << 462)
    return fields_of(word)


def channel_offsets(*offsets):
    return sum(offset << (10 * channel) for channel, offset in enumerate(offsets))


def check_stray_count(model, now, following):
    """One count more in the last tile's lowest bin changes the frame after the next."""
    reference = copy.deepcopy(model)
    reference.run_frame(*now)
    broken = copy.deepcopy(model)
    broken.histogram[fm.TILES_X * fm.TILES_Y - 1][0] += 1
    broken.run_frame(*now)
    assert broken.run_frame(*following) != reference.run_frame(*following)


def check_one_default(model, now, following, fields):
    """A default build that took a later default part way changes the next frame."""
    reference = copy.deepcopy(model)
    reference.run_frame(*now)
    expected = copy.deepcopy(reference).run_frame(*following)
    broken = copy.deepcopy(reference)
    grid = broken.grids[broken.grid_bank ^ 1]
    for knot in range(fm.KNOTS_X * fm.KNOTS_Y // 2, fm.KNOTS_X * fm.KNOTS_Y):
        grid[knot] = [fields["default_ratio"]] * 4
    assert broken.run_frame(*following) != expected


def check_default_shows(model, rows, ratio):
    """The next frame comes out differently on a grid of one default ratio."""
    expected = copy.deepcopy(model).run_frame(*rows)
    other = copy.deepcopy(model)
    other.grids[other.grid_bank ^ 1] = [[ratio] * 4 for _ in range(fm.KNOTS_X * fm.KNOTS_Y)]
    other.swap_pending = True
    assert other.run_frame(*rows) != expected


def check_pixel_lit(model, rows, lines, row, column):
    """The output pixel at a reset is not 0, so a held output register shows."""
    output = copy.deepcopy(model).run_frame(*rows, lines=lines)
    assert output[row][column] != 0


def check_fields_show(model, rows, fields):
    """A frame run at its own geometry on the other fields of a later load comes out differently."""
    lines = len(rows[0])
    expected = copy.deepcopy(model).run_frame(*rows, lines=lines)
    mixed = copy.deepcopy(model)
    mixed.pending = dict(fields, width=model.pending["width"], height=model.pending["height"])
    assert mixed.run_frame(*rows, lines=lines) != expected


def check_one_load(model, rows, fields):
    """A frame on the pending fields with the noise table of a later load matches neither load."""
    lines = len(rows[0])
    pending = copy.deepcopy(model).run_frame(*rows, lines=lines)
    later = copy.deepcopy(model)
    later.pending = dict(fields)
    mixed = copy.deepcopy(model)
    mixed.pending = dict(model.pending, noise_table=fields["noise_table"])
    output = mixed.run_frame(*rows, lines=lines)
    assert output != pending and output != later.run_frame(*rows, lines=lines)


def noise_table(entries):
    return fm.pack_noise_table(entries)


def shortest_blanking():
    """Pixel clocks from the end of a padding line to the next first line."""
    return math.ceil(SHORTEST_BLANKING_CLOCKS * CORE_PERIOD_NS / PIX_PERIOD_NS)


def held_lead(padding, width, rise):
    """Lead of a frame whose fv rises rise pixel clocks after the last line
    start of the frame before, so that its first line comes at the shortest
    blanking after that frame's padding line, which started padding pixel
    clocks after that line start."""
    return padding + width + shortest_blanking() - rise


def check_builds_show(model, now, following, fields):
    """The frame after this one, on the fields of a load that lands during
    it, comes out differently when this frame builds nothing."""
    reference = copy.deepcopy(model)
    reference.run_frame(*now)
    reference.pending = dict(fields)
    skipped = copy.deepcopy(model)
    end_frame = skipped.end_frame
    skipped.end_frame = lambda complete: end_frame(False)
    skipped.run_frame(*now)
    skipped.pending = dict(fields)
    assert skipped.run_frame(*following) != reference.run_frame(*following)


# CASE

class Case:
    def __init__(self, name, junk_ns=0):
        self.name = name
        self.model = fm.FlambeauModel()
        self.frames = []
        self.rings = []
        self.steps = []
        self.pixels = []
        self.estimate_ns = 0.0
        self.pixel_period = PIX_PERIOD_NS
        self.reset_ring()
        self.deferred = None
        self.decided = None
        self.held = False
        if junk_ns:
            self.step(STEP_JUNK, junk_ns)
            self.estimate_ns += junk_ns
            self.reset()
        else:
            self.reset(1030)

    # Ring-domain state after rst_n
    def reset_ring(self):
        self.holding = fm.ring_word(fm.default_config())
        self.snapshot_irq = 0
        self.snapshot_unknown = 0
        self.snapshot_offsets = 0
        self.snapshot_offsets_known = True
        self.unsure = 0
        self.offsets_unsure = False
        self.measured_period = 1650

    def step(self, op, argument=0):
        self.steps.append((op << 56) | argument)

    # RING

    def capture(self):
        value = fm.status_capture(self.holding, self.snapshot_irq, self.snapshot_offsets)
        mask = HOLDING_MASK | ((~self.snapshot_unknown & 0xFF) << 472)
        if self.snapshot_offsets_known:
            mask |= OFFSET_MASK
        return value, mask

    def handshake(self, fields, racing=0):
        """Handshake outside a frame, when the core has loaded the pending copy."""
        before = self.model.irq_pending
        unsure = self.unsure
        loaded = self.model.pending["black_level_offset"]
        self.model.program(fields)
        after = self.model.irq_pending
        self.unsure &= ~fields["irq_clear"] & 0xFF
        self.snapshot_irq = after
        self.snapshot_unknown = (before ^ after) | unsure | racing
        self.snapshot_offsets = loaded
        self.snapshot_offsets_known = not self.offsets_unsure

    def irq_expectation(self):
        mask = self.model.irq_mask
        if mask & self.unsure:
            return 0, 0
        return 1, 1 if self.model.irq_pending & mask else 0

    def add_ring(self, fields, overrun=False, handshake=True, passthrough=False, readback=True, held=False, decided=None,
                 quarters=None):
        word = fm.ring_word(fields)
        expect, mask = self.capture()
        self.holding = word
        if overrun:
            expect, mask = self.capture()
        if handshake:
            self.handshake(fields, racing=0x80 if overrun else 0)
        if overrun:
            self.model.raise_cause(fm.IRQ_LOAD_OVERRUN)
        if not readback:
            mask = 0
        check, level = self.irq_expectation() if handshake else (0, 0)
        control = check | (level << 1) | (passthrough << 2) | (overrun << 3) | (readback << 4) | (held << 5)
        if decided is not None:
            quarters = DECIDING_QUARTERS + 4 * decided
        if quarters is not None:
            # The ring clock restarts half a period ahead of the load edge
            assert quarters * CORE_PERIOD_NS / 4 > RING_PERIOD_NS / 2 and quarters < 1 << 12
            control |= (1 << 6) | (quarters << 8)
        self.rings.append((word, expect & mask, mask, control))
        self.estimate_ns += (1060 + (520 if passthrough else 0)) * RING_PERIOD_NS
        return fields

    def ring(self, fields, first=False, **options):
        self.add_ring(fields, **options)
        self.step(STEP_RING, 1 if first else 0)

    def ring_fork(self, fields, first=False, readback=True):
        """Access that lands during the frame that follows."""
        self.add_ring(fields, handshake=False, readback=readback)
        self.deferred = fields
        self.step(STEP_RING_FORK, 1 if first else 0)

    def ring_decided(self, fields, cycle):
        """Access held until the next frame end, whose handshake lands the given
        number of core clocks after the cycle that decides the build."""
        self.add_ring(fields, handshake=False, readback=False, held=True, decided=cycle)
        self.decided = (fields, cycle)
        self.step(STEP_RING_FORK)

    def ring_join(self):
        self.step(STEP_RING_JOIN)

    def ring_then_reset(self, fields, offset_ps):
        self.add_ring(fields, handshake=False, readback=False)
        self.step(STEP_RING_THEN_RESET, offset_ps)
        self.rst_n()

    def capture_mode(self, fields, clock_ps):
        """A load and an overrun through the ring on core_clk with scan_mode
        high, then rst_n. irq must show load_overrun through the new mask."""
        assert fields["irq_mask"] == 1 << fm.IRQ_LOAD_OVERRUN
        self.rings.append((fm.ring_word(fields), 0, 0, 1 | (1 << 1)))
        self.step(STEP_CAPTURE)
        self.rst_n()
        self.estimate_ns += 2 * RESET_NS + (CLEAR_CLOCKS + 560) * clock_ps / 1000.0

    # RESETS

    def rst_n(self):
        self.model.full_reset()
        self.reset_ring()

    def reset(self, length_ns=RESET_NS):
        self.step(STEP_RESET, length_ns)
        self.rst_n()
        self.estimate_ns += length_ns

    def core_reset(self):
        self.model.core_reset()
        self.unsure |= UNSURE_AFTER_CORE_RESET
        self.offsets_unsure = True

    def soft_ring(self, fields, acknowledged=True):
        """Access that asserts soft resets; a core reset cuts its own handshake."""
        core = bool(fields["core_soft_reset"])
        self.add_ring(fields, handshake=acknowledged and not core)
        self.step(STEP_RING)
        self.soft_effects(fields)

    def soft_effects(self, fields):
        if fields["core_soft_reset"]:
            self.core_reset()
        if fields["pix_soft_reset"]:
            self.measured_period = 1650

    def release(self, fields, readback=True):
        """Access that ends the soft resets at their minimum length."""
        self.add_ring(fields, readback=readback)
        self.step(STEP_RING)

    # FRAMES

    def rows(self, scene, seed, width, height, lines, anomaly):
        large = []
        small = []
        for y in range(min(lines, height)):
            length = width
            if anomaly and anomaly[0] == y:
                length = anomaly[1]
            row_large = []
            row_small = []
            for x in range(width):
                if x < length:
                    value = sample(scene, seed, x, y, width, height)
                else:
                    value = (0, 0)
                row_large.append(value[0])
                row_small.append(value[1])
            large.append(row_large)
            small.append(row_small)
        return large, small

    def start_effects(self):
        m = self.model
        m.active = dict(m.pending)
        m.offsets = m.active["black_level_offset"]
        if m.swap_pending:
            m.grid_bank ^= 1
            m.swap_pending = False
            m.raise_cause(fm.IRQ_GRID_SWAP)

    def frame(self, scene, seed, period, lines=None, anomaly=None, accepted=True, checked=True,
              blank_lines=None, pixel_period=None, first=False, event=None, ring=None, window=False,
              timed=False, grid_timed=False, lead=LEAD, fv_hold=0, end_timed=False, follow=None, closing=None, starved=False,
              trail=TRAIL, rise=None, readback=True):
        m = self.model
        # The bench starts its build and frame end timers after lv falls and before fv does
        assert trail > 0 or not (timed or grid_timed or end_timed)
        enabled_before = m.irq_pending & m.irq_mask
        # The lead and follow accesses of a frame with a held load have no
        # readback, so that the held word is shifted in before the frame ends
        readback = readback and closing is None
        drain = event is not None and event[0] in ("drain_rst_n", "drain_load")
        if drain:
            # irq must rise at this frame's end and at nothing else
            assert enabled_before == 0 and m.irq_mask == 1 << fm.IRQ_FRAME_END
            assert lines is None and anomaly is None and (ring is not None) == (event[0] == "drain_load")
        if ring is not None:
            # A load in the drain is held until frame_end reaches irq
            quarters = event[3] if drain else None
            self.add_ring(ring, handshake=False, readback=readback and not drain, held=drain, quarters=quarters)
            self.deferred = ring
        fields = m.pending
        width = fields["width"]
        height = fields["height"]
        driven = height if lines is None else lines
        if pixel_period is not None:
            self.pixel_period = 2 * CORE_PERIOD_NS if pixel_period == TWICE_CORE else pixel_period
        period_code = 0
        if pixel_period == TWICE_CORE:
            period_code = TWICE_CORE
        elif pixel_period is not None:
            period_code = int(round(pixel_period * 1000))

        start = len(self.pixels)
        output_rows = 0
        either = self.held
        self.held = closing is not None
        assert not either or (self.deferred is not None and ring is None and event is None and accepted)
        at_start = event is not None and event[0] == "take"
        landing = event is not None and event[0] in ("early", "late")
        cut = event is not None and not at_start and not landing
        late = None
        assert follow is None or (landing and event[0] == "early")
        # A frame with a held load is cut short, so that only a histogram clear follows it
        assert closing is None or (follow is not None and lines is not None and lines < height)
        latency_period = period if driven > 1 else self.measured_period
        grid_build = False
        curve_build = False
        if accepted:
            large, small = self.rows(scene, seed, width, height, driven, anomaly)
            received = len(large)
            if at_start:
                output, alternative = self.frame_at_load(large, small, driven)
                output_rows = received
                grid_build = True
                self.measured_period = period
            elif cut:
                kind, row, _, _ = event
                output_rows = received if drain else row + 1
                image = copy.deepcopy(m)
                output = image.run_frame(large, small, lines=output_rows)
                self.start_effects()
                if kind in ("rst_n", "drain_rst_n"):
                    self.rst_n()
                else:
                    soft = self.deferred
                    self.deferred = None
                    if not soft["core_soft_reset"]:
                        self.handshake(soft)
                        m.abandon_frame()
                    self.measured_period = period
                    self.soft_effects(soft)
            else:
                if landing:
                    fields = self.deferred
                    self.deferred = None
                    if event[0] == "early":
                        # Handshake after the fv rise and ahead of the first word
                        pending = m.pending
                        self.handshake(fields, racing=(1 << fm.IRQ_GRID_SWAP) if m.swap_pending else 0)
                        if follow is not None:
                            # The next access lands in mid-frame and reads the frame's offsets
                            assert follow["irq_clear"] == 0
                            self.add_ring(follow, handshake=False, readback=readback)
                            mid_irq = m.irq_pending | ((1 << fm.IRQ_GRID_SWAP) if m.swap_pending else 0)
                            m.program(follow)
                            self.snapshot_irq = mid_irq
                            self.snapshot_unknown = self.unsure
                            self.snapshot_offsets = pending["black_level_offset"]
                        programmed = m.pending
                        m.pending = pending
                        grid_build = m.default_pending
                        output = self.run(large, small, driven, anomaly)
                        m.pending = programmed
                    else:
                        late = fields
                        grid_build = m.default_pending
                        output = self.run(large, small, driven, anomaly)
                elif self.deferred is not None:
                    deferred = self.deferred
                    self.deferred = None
                    assert deferred["irq_clear"] == 0
                    pending = m.pending
                    mid_irq = m.irq_pending | ((1 << fm.IRQ_GRID_SWAP) if m.swap_pending else 0)
                    m.program(deferred)
                    programmed = m.pending
                    if either:
                        loaded = copy.deepcopy(m)
                    m.pending = pending
                    mid_offsets = pending["black_level_offset"]
                    self.snapshot_irq = mid_irq
                    self.snapshot_unknown = self.unsure
                    self.snapshot_offsets = mid_offsets
                    self.snapshot_offsets_known = True
                    grid_build = m.default_pending
                    output = self.run(large, small, driven, anomaly)
                    m.pending = programmed
                elif self.decided is not None:
                    fields, cycle = self.decided
                    self.decided = None
                    grid_build = m.default_pending or cycle < 0
                    if cycle < 0:
                        # The default lands before the build after this frame is decided
                        end_frame = m.end_frame
                        m.end_frame = lambda complete: (self.handshake(fields), end_frame(complete))
                        try:
                            output = self.run(large, small, driven, anomaly)
                        finally:
                            del m.end_frame
                    else:
                        # The load lands long before the curve build ends, but the
                        # model raises curves_done with the frame end, so that bit
                        # of the snapshot is left open
                        output = self.run(large, small, driven, anomaly)
                        self.handshake(fields, racing=1 << fm.IRQ_CURVES_DONE)
                else:
                    grid_build = m.default_pending
                    output = self.run(large, small, driven, anomaly)
                self.offsets_unsure = False
                output_rows = received
                complete = received == height and anomaly is None
                curve_build = complete
                grid_build = grid_build or (complete and m.active["est_enable"] == 1)
                if timed:
                    # irq must rise at the curve build and at nothing else
                    assert grid_build and curve_build and enabled_before == 0
                    assert m.irq_pending & m.irq_mask == 1 << fm.IRQ_CURVES_DONE
                if grid_timed:
                    # irq must rise at the swap in the next frame and at nothing else
                    assert grid_build and enabled_before == 0 and m.irq_mask == 1 << fm.IRQ_GRID_SWAP
                    assert m.irq_pending & m.irq_mask == 0
                if end_timed:
                    # irq must rise at this frame's end and at nothing else
                    assert enabled_before == 0 and m.irq_mask == 1 << fm.IRQ_FRAME_END
                if driven > 1:
                    self.measured_period = period
            if anomaly is not None or driven > height:
                m.raise_cause(fm.IRQ_LINE_ERROR)
            if not checked:
                m.raise_cause(fm.IRQ_INPUT_OVERFLOW)
                m.raise_cause(fm.IRQ_OUTPUT_UNDERRUN)
                self.unsure |= 0x1F
            if late is not None:
                # Handshake inside the builds that follow the frame
                self.handshake(late, racing=(1 << fm.IRQ_CURVES_DONE) if curve_build else 0)
            if either:
                # The frame starts as the held load lands, so it may take that load
                assert anomaly is None and driven < height
                alternative = loaded.run_frame(large, small, lines=driven)
                assert (m.grids, m.curves, m.histogram, m.irq_pending) == (
                    loaded.grids, loaded.curves, loaded.histogram, loaded.irq_pending)
                assert output != alternative
            for row in output:
                # Every output slot of a starved frame finds the output FIFO empty and sends 0
                self.pixels.extend([0] * len(row) if starved else row)
            if at_start or either:
                for row in alternative:
                    self.pixels.extend(row)
            if closing is not None:
                # Shifted in during the frame and held until its frame end
                self.add_ring(closing, handshake=False, readback=False, held=True)
                self.deferred = closing

        clocks = GRID_BUILD_CLOCKS if grid_build else (CURVE_BUILD_CLOCKS if curve_build else CLEAR_CLOCKS)
        build = clocks * CORE_PERIOD_NS / self.pixel_period
        if blank_lines is None:
            blank_lines = max(10, math.ceil((period + width + 240 + build) / period) - 1)
        last_length = width
        if anomaly and anomaly[0] == driven - 1:
            last_length = anomaly[1]
        if rise is None:
            blank = (1 + blank_lines) * period - (last_length + trail + fv_hold) - LEAD
        else:
            # The next fv rises this many pixel clocks after the last line start
            assert accepted and (event is None or landing)
            blank = rise - (last_length + trail + fv_hold)

        # A frame cut short starts its padding line at the later of one line
        # period after its last line start and its fv fall
        padding = latency_period
        if accepted and driven < height:
            padding = max(latency_period, last_length + trail + fv_hold)

        check, level = self.irq_expectation() if accepted and not cut and closing is None else (0, 0)
        descriptor = width
        descriptor |= height << 11
        descriptor |= period << 21
        assert 0 < blank < 1 << 19
        descriptor |= (blank & 0xFFFF) << 32
        descriptor |= (blank >> 16) << 125
        descriptor |= scene << 48
        descriptor |= seed << 56
        descriptor |= driven << 64
        if anomaly:
            descriptor |= anomaly[0] << 74
            descriptor |= anomaly[1] << 84
        descriptor |= (1 if grid_timed else 0) << 120
        descriptor |= (1 if accepted else 0) << 95
        descriptor |= (1 if checked or starved else 0) << 96
        descriptor |= (1 if cut else 0) << 97
        descriptor |= check << 98
        descriptor |= level << 99
        if event is not None:
            descriptor |= event[1] << 100
            descriptor |= event[2] << 110
        descriptor |= (1 if window else 0) << 121
        descriptor |= (1 if first else 0) << 122
        descriptor |= (1 if at_start else 0) << 123
        descriptor |= (1 if timed else 0) << 124
        descriptor |= start << 128
        descriptor |= period_code << 152
        descriptor |= latency_period << 168
        descriptor |= output_rows << 179
        lead_code = 0 if lead == LEAD else lead
        assert lead_code < 1 << 16
        descriptor |= (lead_code & 0x7FF) << 192
        descriptor |= fv_hold << 203
        descriptor |= (1 if end_timed else 0) << 219
        descriptor |= (1 if follow is not None else 0) << 220
        descriptor |= (1 if closing is not None else 0) << 221
        descriptor |= (1 if either else 0) << 222
        descriptor |= (1 if rise is not None else 0) << 223
        descriptor |= (lead_code >> 11) << 224
        assert 0 <= trail < 8
        descriptor |= trail << 229
        assert padding < 1 << 16
        descriptor |= (padding if padding != latency_period else 0) << 232
        self.frames.append(descriptor)

        if event is not None:
            kind, _, pixel, offset = event
            assert pixel < 1024  # bit 120 of the descriptor is grid_timed
            codes = {"rst_n": EVENT_RESET, "drain_rst_n": EVENT_DRAIN_RESET, "drain_load": EVENT_DRAIN_LOAD}
            code = EVENT_LAND if landing else codes.get(kind, EVENT_LOAD)
            self.step(STEP_FRAME_EVENT, (code << 48) | offset)
            self.estimate_ns += 60000
        else:
            self.step(STEP_FRAME, 1 if first else 0)
        self.estimate_ns += (lead + driven * period + fv_hold + blank) * self.pixel_period
        if first:
            self.estimate_ns += 12000

    def frame_at_load(self, large, small, driven):
        """Outputs of a short frame that starts before and after its load lands."""
        m = self.model
        fields = self.deferred
        self.deferred = None
        assert driven < fields["height"] and fields["default_ratio"] != m.default_ratio
        before = m.pending
        unsure = self.unsure
        causes = m.irq_pending
        m.program(fields)
        self.snapshot_irq = m.irq_pending
        self.snapshot_unknown = (causes ^ m.irq_pending) | unsure | (1 << fm.IRQ_GRID_SWAP)
        self.snapshot_offsets = before["black_level_offset"]
        self.snapshot_offsets_known = not self.offsets_unsure
        loaded = copy.deepcopy(m)
        m.pending = before
        output = m.run_frame(large, small, lines=driven)
        m.pending = dict(fields)
        alternative = loaded.run_frame(large, small, lines=driven)
        assert (m.grids, m.curves, m.irq_pending) == (loaded.grids, loaded.curves, loaded.irq_pending)
        assert output != alternative

        # The grid swap cause of this frame start races the clear of the load
        self.unsure = (unsure & ~fields["irq_clear"] & 0xFF) | (1 << fm.IRQ_GRID_SWAP)
        self.offsets_unsure = False
        return output, alternative

    def run(self, large, small, driven, anomaly):
        m = self.model
        if anomaly is None:
            return m.run_frame(large, small, lines=driven)
        end_frame = m.end_frame
        m.end_frame = lambda complete: end_frame(False)
        try:
            return m.run_frame(large, small, lines=driven)
        finally:
            del m.end_frame

    # OTHER STEPS

    def pixel_clock(self, running):
        self.step(STEP_PIX_CLOCK, 1 if running else 0)

    def core_clock(self, code):
        self.step(STEP_CORE_CLOCK, code)

    def wait(self, nanoseconds):
        self.step(STEP_WAIT, nanoseconds)
        self.estimate_ns += nanoseconds

    def status(self, level):
        self.step(STEP_STATUS, level)

    def figures(self, which):
        self.step(STEP_FIGURES, which)

    # FILES

    def write(self):
        self.step(STEP_END)
        assert len(self.steps) < MAX_STEPS and len(self.frames) <= MAX_FRAMES
        assert len(self.rings) <= MAX_RINGS and len(self.pixels) <= MAX_PIXELS
        limit = int(self.estimate_ns * 1.5 + 500000)
        self.steps.insert(0, (STEP_WATCHDOG << 56) | limit)
        note = "// make_cases.py generated this file for +test=%s\n" % self.name
        with open(os.path.join(HERE, self.name + "_steps.hex"), "w") as out:
            out.write(note)
            for value in self.steps:
                out.write("%016x\n" % value)
        with open(os.path.join(HERE, self.name + "_frames.hex"), "w") as out:
            out.write(note)
            for value in self.frames:
                out.write("%064x\n" % value)
        with open(os.path.join(HERE, self.name + "_ring.hex"), "w") as out:
            out.write(note)
            for entry in self.rings:
                for value in entry:
                    out.write("%0130x\n" % value)
        with open(os.path.join(HERE, self.name + "_pixels.hex"), "w") as out:
            out.write(note)
            for value in self.pixels:
                out.write("%03x\n" % value)
        return self.estimate_ns


# RUNS

def workload():
    case = Case("workload")
    base = config(1280, 32, irq_mask=0x7C)
    case.ring(base, first=True)
    for seed in (1, 2, 3):
        # Cause curves_done cleared in blanking, so that irq times each build
        if seed > 1:
            case.ring(dict(base, irq_clear=0x04))
        case.frame(0, seed, 1650, blank_lines=12, window=seed == 3, timed=True)
    case.figures(FIGURE_LATENCY | FIGURE_WINDOW | FIGURE_BUILDS)
    return case


def throughput():
    case = Case("throughput")
    case.ring(config(1280, 32, irq_mask=0x60), first=True)
    for seed in (4, 5):
        case.frame(0, seed, 1296, pixel_period=TWICE_CORE)
    case.figures(FIGURE_THROUGHPUT)
    return case


def ring():
    case = Case("ring")
    first_offsets = 0x5555555555
    second_offsets = 0xAAAAAAAAAA
    case.ring(pattern(0), first=True)
    case.ring(pattern(1))
    base = config(64, 32, black_level_offset=first_offsets)
    case.ring(base, passthrough=True)
    case.frame(3, 1, 96)
    second = dict(base, black_level_offset=second_offsets, irq_mask=0x01)
    case.ring(second)
    case.frame(3, 2, 96)
    case.ring(second)
    case.frame(3, 3, 96, lines=10)
    masked = dict(second, irq_mask=0x18)
    case.ring(masked)

    # Clear and mask with the sensor stopped
    case.pixel_clock(False)
    case.ring(dict(masked, irq_clear=0x08))
    unmasked = dict(masked, irq_mask=0x01)
    case.ring(unmasked)

    # Load during a handshake
    overrun = dict(unmasked, irq_mask=0x80, l_sat=3000)
    case.ring(overrun, overrun=True)
    case.ring(overrun)
    case.ring(dict(overrun, irq_clear=0x80))
    case.pixel_clock(True)

    # Line errors
    errors = dict(overrun, irq_mask=0x10, irq_clear=0xFF)
    case.ring(errors)
    case.frame(3, 4, 96, anomaly=(5, 40))
    cleared = dict(errors, irq_clear=0x10)
    case.ring(cleared)
    case.frame(3, 5, 96, anomaly=(7, 72))
    case.ring(cleared)
    case.frame(3, 6, 96, lines=34)

    # Loads that land at a frame start
    tables = [noise_table([0] * 32), noise_table([256] * 32)]
    sweep = config(64, 32, est_enable=0, motion_threshold=65535, l_sat=4095, noise_table=tables[0],
                   default_ratio=3000, irq_mask=0x02, irq_clear=0xFF)
    case.ring(sweep)
    case.frame(3, 8, 80, lines=6)
    for index, offset in enumerate(LOAD_OFFSETS_PS):
        fields = dict(sweep, noise_table=tables[(index + 1) % 2], default_ratio=3064 + 64 * index, irq_clear=0x02)
        case.frame(3, 9 + index, 80, lines=6, event=("take", 0, 0, offset), ring=fields)
    case.ring(dict(sweep, irq_mask=0x00, irq_clear=0xFF))

    # Overflow and underrun with a slow core clock
    case.ring(dict(errors, irq_mask=0x60))
    case.core_clock(30000)
    case.frame(3, 7, 96, checked=False)
    case.core_clock(1)
    case.ring(dict(errors, irq_mask=0x20, irq_clear=0))
    case.ring(dict(errors, irq_mask=0x40, irq_clear=0))
    case.ring(dict(errors, irq_mask=0x40, irq_clear=0))

    # A load that lands after the fv rise applies from the next frame, whole.
    # The access after it lands in mid-frame and reads back its offsets.
    case.reset()
    narrow = config(64, 32, irq_mask=0x00, black_level_offset=channel_offsets(16, 24, 32, 40))
    wide = config(96, 32, noise_table=noise_table([(k * 23 + 40) % 257 for k in range(32)]), motion_threshold=900,
                  l_sat=3900, est_low=100, est_high=3600, est_min_count=4, clip_limit=24,
                  black_level_offset=channel_offsets(200, 150, 100, 50))
    case.ring(narrow, first=True)
    case.frame(0, 30, 200, first=True)
    check_fields_show(case.model, case.rows(0, 31, 64, 32, 32, None), wide)
    case.frame(0, 31, 200, lead=600, event=("early", 0, 250, 0), ring=wide, follow=wide)
    case.frame(0, 32, 200)
    case.ring(wide)
    case.frame(0, 33, 200)

    # Loads whose handshake meets the pop of the frame's first word
    case.reset()
    steady = config(64, 32, est_enable=0, motion_threshold=65535, l_sat=4095, noise_table=tables[0], irq_mask=0x00,
                    black_level_offset=channel_offsets(5, 6, 7, 8))
    case.ring(steady, first=True)
    case.frame(3, 40, 1000, lines=8, first=True)
    for index, offset in enumerate(FIRST_WORD_OFFSETS_PS):
        moved = dict(steady, noise_table=tables[1], black_level_offset=channel_offsets(*[9 + index + 4 * c for c in range(4)]))
        check_fields_show(case.model, case.rows(3, 41 + index, 64, 32, 8, None), moved)
        case.frame(3, 41 + index, 1000, lines=8, lead=600, event=("early", 0, 602, offset), ring=moved, follow=steady)
    case.ring(steady)

    # A load held for the frame end lands just after the drain sends the copy
    # of the follow load, which waited for the frame behind the lead load's
    # copy. The next fv rises while that copy crosses, so the next frame runs
    # on the follow load or on the held one, with every field of that load.
    # The next frame's first line waits for the histogram clear.
    leading = dict(steady, noise_table=tables[1], irq_mask=0x01, irq_clear=0xFF)
    following = dict(leading, irq_clear=0)
    held = dict(following, noise_table=noise_table([(k * 41 + 7) % 300 for k in range(32)]), l_sat=3000)
    case.frame(3, 50, 1000, lines=8, lead=600, blank_lines=0, event=("early", 0, 250, 0), ring=leading,
               follow=following, closing=held)
    check_one_load(case.model, case.rows(3, 51, 64, 32, 8, None), held)
    case.frame(3, 51, 1000, lines=8, lead=1000)
    case.frame(3, 52, 1000, lines=8)
    case.ring(held)
    return case


def grid():
    case = Case("grid")
    base = config(128, 48, irq_mask=0x02)
    case.ring(base, first=True)
    case.frame(1, 1, 144)
    case.frame(1, 2, 144)
    changed = dict(base, est_min_count=1, default_ratio=3000)
    case.ring_fork(changed)
    case.frame(1, 3, 144)
    case.ring_join()
    case.frame(1, 4, 144)
    cut = dict(changed, default_ratio=5000)
    case.ring(cut)
    case.frame(1, 5, 144, lines=20)
    held = dict(cut, est_enable=0)
    case.ring(held)
    case.frame(1, 6, 144)
    case.frame(1, 7, 144)

    # A default loaded while a default build runs waits for the next frame end
    building = dict(held, default_ratio=3500)
    case.ring(building)
    later = dict(building, default_ratio=4600)
    check_one_default(case.model, case.rows(1, 8, 128, 48, 48, None), case.rows(1, 9, 128, 48, 48, None), later)
    case.frame(1, 8, 144, event=("late", 48, LEAD + 128 + DEFAULT_BUILD_LANDING, 0), ring=later)
    case.frame(1, 9, 144)
    case.frame(1, 10, 144)

    # A default loaded with the end of a core soft reset
    case.soft_ring(dict(later, core_soft_reset=1))
    case.wait(2000)
    released = dict(later, default_ratio=2800)
    case.release(released)
    case.frame(1, 11, 144, first=True)
    case.frame(1, 12, 144)

    # A second default lands one core clock before the cycle that decides the
    # build after a frame, in that cycle, or one clock after it, while the
    # default of an earlier load is pending. The build writes the second
    # default only when it landed before that cycle, and the next frame end
    # writes it otherwise.
    deciding = dict(released, irq_mask=0x01, irq_clear=0xFF)
    seed = 13
    for cycle, first, second in ((-1, 2200, 3300), (0, 3600, 2600), (1, 4400, 3100)):
        case.ring(dict(deciding, default_ratio=first))
        case.ring_decided(dict(deciding, default_ratio=second, irq_clear=0), cycle)
        case.frame(1, seed, 144)
        case.ring_join()
        written = second if cycle < 0 else first
        check_default_shows(case.model, case.rows(1, seed + 1, 128, 48, 48, None), first + second - written)
        case.frame(1, seed + 1, 144)
        case.frame(1, seed + 2, 144)
        seed += 3
    return case


def histogram():
    case = Case("histogram")
    base = config(256, 32, est_enable=0)
    case.ring(base, first=True)
    case.frame(2, 1, 272)
    case.ring(dict(base, clip_limit=16))
    case.frame(2, 2, 272, pixel_period=19.0)
    case.ring(dict(base, clip_limit=255))
    case.frame(2, 3, 272, pixel_period=26.0)
    case.ring(dict(base, clip_limit=0))
    case.frame(2, 4, 272, pixel_period=PIX_PERIOD_NS)
    case.frame(0, 5, 272)
    return case


def image_loads(irq_mask):
    """Two configurations of 64x32 frames that differ in every image field."""
    first = config(64, 32, irq_mask=irq_mask, noise_table=noise_table([(k * 19 + 60) % 290 for k in range(32)]),
                   motion_threshold=1300, l_sat=3700, est_low=90, est_high=3500, est_min_count=6, clip_limit=36,
                   black_level_offset=channel_offsets(12, 20, 28, 36))
    second = dict(first, noise_table=noise_table([(k * 47 + 5) % 310 for k in range(32)]), motion_threshold=600,
                  l_sat=3200, est_low=150, est_high=3300, est_min_count=3, clip_limit=22,
                  black_level_offset=channel_offsets(40, 8, 24, 16))
    return first, second


def one_clock_low(case, seed, period, fall, fields, lines=None):
    """A load in row 3 of a frame whose fv falls fall pixel clocks after its
    last line start and rises one clock later. The next frame must run on the
    load, with its first line at the shortest blanking after the padding
    line, and the frame after it follows at the shortest blanking too."""
    m = case.model
    earlier = m.pending
    width = earlier["width"]
    height = earlier["height"]
    trail = min(fall - width, TRAIL)
    fv_hold = fall - width - trail
    padding = period if lines is None else max(period, fall)
    following = case.rows(0, seed + 1, fields["width"], fields["height"], fields["height"], None)
    if lines is None:
        check_builds_show(m, case.rows(0, seed, width, height, height, None), following, fields)
    case.frame(0, seed, period, lines=lines, event=("early", 3, LEAD + 20, 0), ring=fields, rise=fall + 1, trail=trail,
               fv_hold=fv_hold, readback=False)
    check_fields_show(case.model, following, dict(earlier, **fm.steps_for(fields["width"], fields["height"])))
    case.frame(0, seed + 1, period, lead=held_lead(padding, width, fall + 1),
               rise=period + fields["width"] + shortest_blanking() - LEAD)
    case.frame(0, seed + 2, period)


def geometry():
    case = Case("geometry")
    case.ring(config(64, 32, est_enable=0), first=True)
    case.frame(3, 1, 80)
    steep = noise_table([(k * 37 + 11) % 512 for k in range(32)])
    case.ring(config(96, 48, est_enable=0, noise_table=steep, motion_threshold=800, l_sat=3000))
    case.frame(3, 2, 112)
    case.ring(config(160, 64, est_enable=0, motion_threshold=0, l_sat=4095))
    case.frame(0, 3, 176)
    case.ring(config(64, 32, est_enable=0, motion_threshold=65535, l_sat=0))
    case.frame(3, 4, 80)
    flat = noise_table([0] * 16 + [300] * 16)
    case.ring(config(320, 32, est_enable=0, noise_table=flat, motion_threshold=4000))
    case.frame(3, 5, 336)

    # Held fv rises on lines of 400 pixel clocks
    still = config(64, 32, irq_mask=0x00)
    case.ring(still)
    lead = LEAD
    seed = 6
    for index, rise in enumerate((66, 79, 200, 399, 432, 463, 464, 465, 467, 480)):
        case.frame(0, seed, 400, lead=lead, trail=min(index % 3, rise - 66), rise=rise)
        lead = held_lead(400, 64, rise)
        seed += 1
    case.frame(0, seed, 400, lead=lead)
    seed += 1

    # A load in row 3 applies from the next frame, whose fv rises on the edge
    # that ends the padding line or up to 3 clocks after it
    moved = dict(still, noise_table=noise_table([(k * 53 + 31) % 300 for k in range(32)]), motion_threshold=1100,
                 l_sat=3300, clip_limit=28, black_level_offset=channel_offsets(30, 22, 14, 6))
    fields = still
    for after in range(4):
        earlier = fields
        fields = moved if earlier is still else still
        rise = 400 + 64 + after
        case.frame(0, seed, 400, event=("early", 3, LEAD + 20, 0), ring=fields, rise=rise)
        check_fields_show(case.model, case.rows(0, seed + 1, 64, 32, 32, None), earlier)
        case.frame(0, seed + 1, 400, lead=held_lead(400, 64, rise))
        seed += 2

    # One pixel clock of fv low
    # A load lands in row 3 of a frame whose fv is low for one pixel clock,
    # from right after its last pixel to one clock after its padding line.
    # The frames are complete, so short_frame on irq must stay low.
    first, second = image_loads(1 << fm.IRQ_SHORT_FRAME)
    case.ring(first)
    case.frame(0, seed, 80)
    seed += 1
    fields = first
    for fall in (64, 65, 72, 79, 80, 112, 142, 143, 144):
        fields = second if fields is first else first
        one_clock_low(case, seed, 80, fall, fields)
        seed += 3

    # The load also changes H, up and then down. The frame during which it
    # lands must still be complete and build, and the next one has the new H.
    taller = dict(second if fields is first else first, **fm.steps_for(64, 48))
    one_clock_low(case, seed, 80, 64, taller)
    one_clock_low(case, seed + 3, 80, 112, fields)
    seed += 6

    for fall in (65, 400, 461, 463):
        fields = second if fields is first else first
        one_clock_low(case, seed, 400, fall, fields)
        seed += 3
    return case


def cut():
    case = Case("cut")
    base = config(128, 32, irq_mask=0x08)
    case.ring(base, first=True)
    case.frame(0, 1, 144)
    case.frame(0, 2, 144, lines=20)
    case.ring(dict(base, irq_clear=0x08))
    case.frame(0, 3, 144)
    case.frame(0, 4, 144, event=("load", 12, 50, 0), ring=dict(base, pix_soft_reset=1))
    case.status(0)
    case.release(base)
    case.frame(0, 5, 144, first=True)
    case.frame(0, 6, 144, lines=1)
    case.frame(0, 7, 2047, lines=3)
    case.frame(0, 8, 144)

    # fv falls 1,000 pixel clocks after the last line. The frame ends at its
    # padding line, and lines that start before the fv fall are dropped.
    case.reset()
    late_fall = config(64, 32, irq_mask=0x01)
    case.ring(late_fall, first=True)
    case.frame(3, 10, 200, fv_hold=1000, end_timed=True, first=True)
    case.ring(dict(late_fall, irq_clear=0x01))
    case.frame(3, 11, 200, lines=34, fv_hold=1000, end_timed=True)
    case.frame(3, 12, 200)
    case.ring(dict(late_fall, irq_clear=0))
    case.ring(dict(late_fall, irq_clear=0))

    # Held fv rises on lines of 80 pixel clocks
    # The next frame's fv rises from 2 clocks after the fv fall to 16 clocks
    # after the padding line, at every pixel clock near the fv fall and the
    # start and end of the padding line and at every fourth one elsewhere. Its
    # first line comes at the shortest blanking. Every other frame gets a load
    # ahead of its first line, and the frame after it must run on that load.
    # These loads read no status back, because the model raises the grid swap
    # before they land.
    case.reset()
    still = config(64, 32, irq_mask=0x00)
    moved = dict(still, noise_table=noise_table([(k * 29 + 17) % 280 for k in range(32)]), motion_threshold=700,
                 l_sat=3500, clip_limit=20, black_level_offset=channel_offsets(10, 18, 26, 34))
    case.ring(still, first=True)
    fields = still
    lead = LEAD
    seed = 20
    rises = set(range(66, 71)) | set(range(78, 83)) | set(range(140, 151)) | set(range(66, 161, 4)) | {160}
    for index, rise in enumerate(sorted(rises)):
        loading = index % 2 == 1
        if loading:
            earlier = fields
            fields = moved if earlier is still else still
            case.ring_fork(fields, readback=False)
        case.frame(0, seed, 80, first=index == 0, lead=lead, trail=min(index % 3, rise - 66), rise=rise)
        if loading:
            case.ring_join()
            check_fields_show(case.model, case.rows(0, seed + 1, 64, 32, 32, None), earlier)
        lead = held_lead(80, 64, rise)
        seed += 1
    case.frame(0, seed, 80, lead=lead)
    seed += 1

    # One pixel clock of fv low after a frame cut short
    # A load lands in row 3 of a frame of 20 lines whose fv is low for one
    # pixel clock. From a fall later than one line period after the last line
    # start, the padding line starts at the fall.
    first, second = image_loads(0)
    case.ring(first)
    case.frame(0, seed, 80)
    seed += 1
    fields = first
    for fall in (64, 79, 80, 81, 144):
        fields = second if fields is first else first
        one_clock_low(case, seed, 80, fall, fields, lines=20)
        seed += 3
    return case


def resets():
    case = Case("resets")
    base = config(128, 32, irq_mask=0x08)
    case.ring(base, first=True)
    case.frame(0, 1, 144)

    # rst_n alone in mid-traffic at its minimum length
    case.frame(0, 2, 144, event=("rst_n", 10, 30, 0))
    case.ring_fork(base, first=True)
    case.frame(0, 3, 1650, lines=2, first=True)
    case.ring_join()
    case.frame(0, 4, 144)

    # All three resets together
    case.frame(0, 5, 144, event=("load", 8, 60, 0), ring=dict(base, pix_soft_reset=1, core_soft_reset=1))
    case.wait(20000)
    case.reset()
    case.ring_fork(base, first=True)
    case.frame(0, 6, 1650, lines=2, first=True)
    case.ring_join()
    case.frame(0, 7, 144)

    # rst_n while a handshake waits for a stopped core clock
    case.core_clock(0)
    case.ring(dict(base, motion_threshold=1200), handshake=False)
    case.reset()
    case.ring(base, first=True, handshake=False)
    case.core_clock(1)
    case.handshake(base)
    case.ring(base)
    case.frame(0, 8, 144, first=True)

    # rst_n 5 ns after the launch of output pixel (20, 9), which is not 0
    check_pixel_lit(case.model, case.rows(0, 9, 128, 32, 11, None), 11, 9, 20)
    case.frame(0, 9, 144, event=("rst_n", 10, K + 20, 5000))
    case.ring(base, first=True)
    case.frame(0, 10, 144, first=True)

    # Capture mode, in which rst_n reaches every domain without a synchronizer
    case.core_clock(TEST_CLOCK_PS)
    case.capture_mode(dict(base, irq_mask=0x80), TEST_CLOCK_PS)
    case.core_clock(1)
    case.ring(base, first=True)
    case.frame(0, 11, 144, first=True)

    # rst_n in the drain after a complete frame
    # The frame step ends with its reset, and the next frame comes at the
    # earliest time after it, on the reset values. The load shifted in beside
    # that frame applies from the one after.
    draining = dict(base, irq_mask=1 << fm.IRQ_FRAME_END, irq_clear=0xFF)
    seed = 12
    for quarters in DRAIN_RESET_QUARTERS:
        case.ring(draining, readback=False)
        case.frame(0, seed, 144, blank_lines=0, event=("drain_rst_n", 0, 0, quarters))
        case.ring_fork(base, first=True)
        case.frame(0, seed + 1, 1296, lines=2, first=True)
        case.ring_join()
        seed += 2
    case.frame(0, seed, 144)
    return case


def soft_resets():
    case = Case("soft_resets")
    base = config(128, 32)
    case.ring(base, first=True)
    case.frame(0, 1, 144)

    # Each soft reset alone and both together in mid-traffic
    for seed, bits, row, pixel in ((2, (1, 0), 9, 20), (4, (0, 1), 9, 70), (6, (1, 1), 11, 100)):
        soft = dict(base, pix_soft_reset=bits[0], core_soft_reset=bits[1])
        case.frame(0, seed, 144, event=("load", row, pixel, 0), ring=soft)
        case.status(0)
        case.release(base)
        case.frame(0, seed + 1, 144, first=True)

    # Pixel soft reset with the pixel clock stopped
    case.pixel_clock(False)
    case.soft_ring(dict(base, pix_soft_reset=1))
    case.wait(2000)
    case.status(0)
    case.release(base)
    case.pixel_clock(True)
    case.frame(0, 8, 144, first=True)

    # Core soft reset with the pixel clock stopped
    case.pixel_clock(False)
    case.soft_ring(dict(base, core_soft_reset=1))
    case.wait(2000)
    case.status(0)
    case.release(base)
    case.wait(12000)
    case.pixel_clock(True)
    case.frame(0, 9, 144, first=True)

    # Pixel soft reset with the core clock stopped
    case.core_clock(0)
    case.soft_ring(dict(base, pix_soft_reset=1), acknowledged=False)
    case.frame(0, 10, 144, accepted=False)
    case.status(0)
    case.core_clock(1)
    case.handshake(dict(base, pix_soft_reset=1))
    case.wait(2000)
    case.release(base)
    case.frame(0, 11, 144, first=True)

    # A pixel soft reset cuts a frame while the default of its own load waits
    # for a build. The cut frame builds nothing, so the first frame after the
    # release runs on the estimated grid and the default is written after it.
    changed = dict(base, default_ratio=3000)
    case.frame(0, 12, 144, event=("load", 9, 20, 0), ring=dict(changed, pix_soft_reset=1))
    case.status(0)
    case.release(changed)
    check_default_shows(case.model, case.rows(0, 13, 128, 32, 32, None), 3000)
    case.frame(0, 13, 144, first=True)
    case.frame(0, 14, 144)

    # Core soft reset from a load held into the drain after a complete frame
    # The release reads nothing back, so the next frame comes at the earliest time
    draining = dict(base, irq_mask=1 << fm.IRQ_FRAME_END, irq_clear=0xFF)
    case.ring(draining, readback=False)
    case.frame(0, 15, 144, blank_lines=0, event=("drain_load", 0, 0, DRAIN_LOAD_QUARTERS),
               ring=dict(draining, core_soft_reset=1))
    case.status(0)
    case.release(base, readback=False)
    case.frame(0, 16, 144, first=True)
    case.frame(0, 17, 144)
    return case


def reset_sweep():
    case = Case("reset_sweep")
    base = config(64, 32, est_enable=0)
    case.ring(base, first=True)
    case.frame(3, 1, 80)
    seed = 2

    # rst_n across the cycles of a ring handshake
    for index in range(8):
        variant = dict(base, motion_threshold=1000 + index)
        case.ring_then_reset(variant, 13000 + 73000 * index)
        case.ring(base, first=True)
        case.frame(3, seed, 80)
        seed += 1

    # rst_n across the cycles of an input FIFO transfer
    for index in range(4):
        case.frame(3, seed, 80, event=("rst_n", 6, 20, 3000 + 6100 * index))
        case.ring(base, first=True)
        case.frame(3, seed + 1, 80)
        seed += 2

    # Soft resets across the same cycles
    for index in range(6):
        core = index % 2
        soft = dict(base, pix_soft_reset=1 - core, core_soft_reset=core)
        case.frame(3, seed, 80, event=("load", 6, 20, 1000 + 3700 * index), ring=soft)
        case.release(base)
        case.frame(3, seed + 1, 80, first=True)
        seed += 2

    # Pixel soft reset while the first word of a frame crosses the input FIFO
    clipped = dict(base, clip_limit=255)
    case.ring(clipped)
    for offset in FIRST_WORD_RESET_OFFSETS_PS:
        soft = dict(clipped, pix_soft_reset=1)
        case.frame(3, seed, 80, event=("load", 0, 3, offset), ring=soft)
        case.release(clipped)
        check_stray_count(case.model, case.rows(3, seed + 1, 64, 32, 32, None), case.rows(3, seed + 2, 64, 32, 32, None))
        case.frame(3, seed + 1, 80, first=True)
        case.frame(3, seed + 2, 80)
        seed += 3
    return case


def blanking():
    """Nominal 40 blanking lines after frames that build a grid and curves."""
    case = Case("blanking")
    case.ring(config(1280, 32, irq_mask=0x78), first=True)
    m = case.model
    for seed in (1, 2, 3):
        if seed > 1:
            # Without the builds the frame would come out differently
            large, small = case.rows(0, seed, 1280, 32, 32, None)
            assert stale.run_frame(large, small) != copy.deepcopy(m).run_frame(large, small)
        stale = copy.deepcopy(m)
        case.frame(0, seed, 1650, blank_lines=40)

    # Grid build time at the pins
    # Each of the workload's frames is followed after two blanking lines, far
    # below the legal ten, by a frame that waits in the input FIFO until the
    # builds end. Its first pixel raises grid_swap, so irq marks the build's end.
    # That frame overflows the FIFO and is cut short, and rst_n follows it
    # after 40 lines, so that a build too late for the requirement is still timed.
    # Its two output rows end before the builds do, so every slot finds the
    # output FIFO empty and sends 0.
    for seed in (1, 2, 3):
        case.reset()
        case.ring(config(1280, 32, irq_mask=0x02), first=True)
        case.frame(0, seed, 1650, blank_lines=2, grid_timed=True)
        case.frame(0, seed + 3, 1650, lines=2, checked=False, blank_lines=40, starved=True)
    case.figures(FIGURE_GRID)

    # The frame ends at its padding line while fv stays high. The next frame
    # starts at the legal minimum of ten blanking lines, when the builds would
    # still run had they waited for fv to fall 8.2 lines after the last line.
    case.reset()
    ending = config(64, 32, irq_mask=0x01)
    case.ring(ending, first=True)
    case.frame(0, 7, 1650, blank_lines=10, end_timed=True, first=True)
    case.ring(dict(ending, irq_clear=0x01))
    case.frame(0, 8, 1650, blank_lines=10, fv_hold=round(8.2 * 1650), end_timed=True)
    case.frame(0, 9, 1650, blank_lines=10)
    case.ring(ending)
    case.ring(ending)
    return case


def random_start():
    case = Case("random_start", junk_ns=3000)
    base = config(128, 32)
    case.ring(base, first=True)
    case.frame(0, 1, 144)
    case.frame(0, 2, 144)
    return case


RUNS = [workload, throughput, ring, grid, histogram, geometry, cut, resets, soft_resets, reset_sweep, random_start,
        blanking]


def main():
    total = 0
    for make in RUNS:
        case = make()
        estimate = case.write()
        total += estimate
        print("%-12s %4d frames %3d accesses %7d pixels %6.2f ms" % (
            case.name, len(case.frames), len(case.rings), len(case.pixels), estimate / 1e6))
    print("total %.2f ms simulated" % (total / 1e6))


if __name__ == "__main__":
    main()
