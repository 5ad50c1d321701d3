#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_bound.py
# Worst-case payload latency over every frame map
# ----------------------------------------------------------------------------

import argparse
import math
import sys

LINE_CYCLE = 1.064
LIMIT = 24.0

ROWS_MIN = 64
ROWS_MAX = 2047
PAD_MAX = 63
OFFSET_MAX = 511
STUFF_PERIOD = 16
STUFF_COLUMN = 7

MODE_400 = "400GbE"
MODE_QUAD = "4x100GbE"
MODE_OTUC = "OTUC"

PATTERNS = ("seven", "nominal", "full")


# ============================================================================
# Fixed time
# ============================================================================

# (step, line cycles, core cycles)
RELEASE_STEPS = [
    ("capture, count, crossbar select, write registers, SRAM write", 4, 0.0),
    ("Gray copy of the write pointer", 1, 0.0),
    ("first synchronizer stage, worst phase", 0, 1.0),
    ("second synchronizer stage", 0, 1.0),
    ("read issue and SRAM read", 0, 2.0),
    ("aligner word select and bit shift", 0, 2.0),
    ("gearbox keep mask and pack", 0, 2.0),
    ("egress register", 0, 1.0),
    ("transfer on the next clk_core edge", 0, 1.0),
]

# ECO 1 loads the Gray copy on the edge that writes the row. ECO 2 changes
# when the tracker loads the frame length and leaves every step as ECO 1 has it.
PIPELINES = {
    "release": RELEASE_STEPS,
    "eco1": [step for step in RELEASE_STEPS if step[0] != "Gray copy of the write pointer"],
}
PIPELINES["eco2"] = PIPELINES["eco1"]
PIPELINE_NAMES = {"release": "release 1.1", "eco1": "ECO 1", "eco2": "ECO 2"}


def fixed_time(pipeline):
    return sum(line * LINE_CYCLE + core for _, line, core in PIPELINES[pipeline])


def bound(pipeline, wait):
    return fixed_time(pipeline) + LINE_CYCLE * wait


# ============================================================================
# Frame map
# ============================================================================

class FrameMap:

    def __init__(self, mode, columns=8):
        self.mode = mode
        self.columns = columns if mode == MODE_OTUC and 1 <= columns <= 7 else 8
        self.quad = mode == MODE_QUAD

        # Client word k starts at payload count 10k mod 32 after gb_sync and
        # is released by the last word of gearbox word k + 4m + 3.
        if self.quad:
            self.modulus = 32
            self.clients = [(10 * k % 32, 31 - 2 * k) for k in range(4)]
        else:
            self.modulus = 8
            self.clients = [(0, 7)]
        self.divisors = [g for g in (1, 2, 4, 8, 16, 32) if self.modulus % g == 0]

    def removed_no_pad(self, row, column):
        if row == 0 and column <= 1:
            return True
        if row % STUFF_PERIOD == STUFF_PERIOD - 1 and column == STUFF_COLUMN:
            return True
        return column >= self.columns

    def removed(self, row, column, rows, pad):
        return self.removed_no_pad(row, column) or 8 * row + column >= 8 * rows - pad


# ============================================================================
# Delivery patterns
# ============================================================================

# For the nominal pattern, start 0 means the frame's first cycle carries
# 8 words and start 1 that it carries 7.
def starts_of(pattern):
    return (0, 1) if pattern == "nominal" else (0,)


def cycle_in_frame(position, pattern, start):
    if pattern == "full":
        return position >> 3
    if pattern == "seven":
        return position // 7
    return (2 * position + start) // 15


def frame_cycles(rows, pattern, start):
    return cycle_in_frame(8 * rows - 1, pattern, start) + 1


def next_start(rows, pattern, start):
    if pattern != "nominal":
        return 0
    return (frame_cycles(rows, pattern, start) + start) & 1


# ============================================================================
# Brute-force walk
# ============================================================================

def driven_cycles(rows, pattern, toggle, frames):
    """Line cycle of every line word, as the testbench's line driver delivers them."""
    width = 8 * rows
    cycles = []
    cycle = 0
    for _ in range(frames):
        word = 0
        while word < width:
            if pattern == "full":
                count = 8
            elif pattern == "seven":
                count = 7
            else:
                toggle = not toggle
                count = 8 if toggle else 7
            count = min(count, width - word)
            cycles.extend([cycle] * count)
            word += count
            cycle += 1
    return cycles


def walk(frame_map, rows, pad, offset, pattern):
    """Worst wait over a stream of 2 x modulus + 2 frames from gb_sync.

    Returns (wait, start, frame, row, column, client) of the first word that
    reaches the worst wait.
    """
    shift = offset // 64
    width = 8 * rows
    positions = [a for a in range(width) if not frame_map.removed(a // 8, a % 8, rows, pad)]
    payload = len(positions)
    frames = 2 * frame_map.modulus + 2
    stream = [f * width + a for f in range(frames) for a in positions]
    total = len(stream)
    worst = None

    # The driver toggles before each cycle, so toggle False gives 8 words first.
    for start in starts_of(pattern):
        cycles = driven_cycles(rows, pattern, start == 1, frames + 2)
        for count in range(total):
            client = 0
            if frame_map.quad:
                client = (count & 7) >> 1
                word = count >> 3
                if word < client:
                    continue
                last = 8 * (client + 4 * ((word - client) // 4) + 3) + 7
            else:
                last = count | 7
            if last >= total:
                continue
            release = 8 * (stream[last] // 8 + 1) + 7
            wait = cycles[release] - cycles[stream[count] + shift]
            if worst is None or wait > worst[0]:
                f, index = divmod(count, payload)
                a = positions[index]
                worst = (wait, start, f, a // 8, a % 8, client)
    return worst


# ============================================================================
# Enumeration
# ============================================================================

# Pad words reach at most 8 rows back from the frame end. The tail window
# holds every client word released in those rows or later.
PAD_ROWS = 8
TAIL_ROWS = 24
HEAD_ROWS = 20


def end_phase(rows, pattern, start):
    if pattern == "full":
        return 0
    if pattern == "seven":
        return (8 * rows) % 7
    return (16 * rows + start) % 15


class Enumerator:
    """Worst wait of every frame length and pad count, for one map, pattern and word shift.

    A client word released at least PAD_ROWS + 1 rows before the frame end
    sees neither pad nor frame end, so its wait depends only on its place
    from the frame start, the start of the pattern and the calendar phase.
    Those words are swept once into a table by frame length. Words released
    later are worked out once per end layout (frame length mod 16, pattern
    phase at the frame end, pattern start of the next frame, pad count).
    Each table keeps, for every divisor g of the calendar modulus, the worst
    wait over the calendar phases that are multiples of g.
    """

    def __init__(self, frame_map, pattern, shift):
        self.frame_map = frame_map
        self.pattern = pattern
        self.shift = shift
        self.tails = {}
        self.pad_losses = {}

        modulus = frame_map.modulus
        width = 8 * (ROWS_MAX + 40)
        payload = [a for a in range(width) if not frame_map.removed_no_pad(a // 8, a % 8)]
        self.count_before_row = [0] * (ROWS_MAX + 41)
        for a in payload:
            self.count_before_row[a // 8 + 1] += 1
        for row in range(1, len(self.count_before_row)):
            self.count_before_row[row] += self.count_before_row[row - 1]

        # body tables
        self.body = {}
        for start in starts_of(pattern):
            events = [[] for _ in range(ROWS_MAX + 1)]
            for index, a in enumerate(payload):
                begin = cycle_in_frame(a + shift, pattern, start)
                for residue, span in frame_map.clients:
                    last = index + span
                    if last >= len(payload):
                        continue
                    release_row = payload[last] // 8 + 1
                    if release_row > ROWS_MAX - PAD_ROWS - 1:
                        continue
                    wait = cycle_in_frame(8 * release_row + 7, pattern, start) - begin
                    events[release_row].append(((residue - index) % modulus, wait))
            best = [-1] * modulus
            table = [None] * (ROWS_MAX + 1)
            current = self.by_divisor(best)
            for release_row in range(ROWS_MAX + 1):
                changed = False
                for phase, wait in events[release_row]:
                    if wait > best[phase]:
                        best[phase] = wait
                        changed = True
                if changed:
                    current = self.by_divisor(best)
                rows = release_row + PAD_ROWS + 1
                if rows <= ROWS_MAX:
                    table[rows] = current
            self.body[start] = table

    def by_divisor(self, best):
        modulus = self.frame_map.modulus
        return tuple(max(best[phase] for phase in range(0, modulus, g)) for g in self.frame_map.divisors)

    def payload_count(self, rows, pad):
        key = (rows % STUFF_PERIOD, pad)
        loss = self.pad_losses.get(key)
        if loss is None:
            width = 8 * rows
            loss = sum(1 for a in range(width - pad, width)
                       if not self.frame_map.removed_no_pad(a // 8, a % 8))
            self.pad_losses[key] = loss
        return self.count_before_row[rows] - loss

    def tail(self, rows, pad, start):
        pattern = self.pattern
        following = next_start(rows, pattern, start)
        key = (rows % STUFF_PERIOD, end_phase(rows, pattern, start), following, pad)
        cached = self.tails.get(key)
        if cached is not None:
            return cached

        frame_map = self.frame_map
        modulus = frame_map.modulus
        width = 8 * rows
        cycles = frame_cycles(rows, pattern, start)

        def line_cycle(index):
            if index < width:
                return cycle_in_frame(index, pattern, start)
            return cycles + cycle_in_frame(index - width, pattern, following)

        current = [a for a in range(width - 8 * TAIL_ROWS, width)
                   if not frame_map.removed(a // 8, a % 8, rows, pad)]
        head = [width + a for a in range(8 * HEAD_ROWS) if not frame_map.removed_no_pad(a // 8, a % 8)]
        stream = current + head

        # The window must open on a word that the body table already covers.
        for _, span in frame_map.clients:
            if stream[span] // 8 + 1 >= rows - PAD_ROWS:
                raise RuntimeError("tail window too short")

        best = [-1] * modulus
        for index in range(len(current)):
            begin = line_cycle(stream[index] + self.shift)
            relative = index - len(current)
            for residue, span in frame_map.clients:
                release_row = stream[index + span] // 8 + 1
                if release_row < rows - PAD_ROWS:
                    continue
                wait = line_cycle(8 * release_row + 7) - begin
                phase = (residue - relative) % modulus
                if wait > best[phase]:
                    best[phase] = wait
        cached = self.by_divisor(best)
        self.tails[key] = cached
        return cached

    def worst(self, rows, pad):
        """Worst wait over both pattern starts and every calendar phase that the stream reaches."""
        rows = max(rows, ROWS_MIN)
        modulus = self.frame_map.modulus
        g = math.gcd(self.payload_count(rows, pad) % modulus, modulus)
        slot = self.frame_map.divisors.index(g)
        result = -1
        for start in starts_of(self.pattern):
            result = max(result, self.body[start][rows][slot], self.tail(rows, pad, start)[slot])
        return result


# ============================================================================
# Upper bound in closed form
# ============================================================================

def formula_words(frame_map, pad):
    """Longest wait in line words of a client word that spans a frame end."""
    size = 32 if frame_map.quad else 8
    columns = frame_map.columns
    if columns == 8:
        return size + 17 + pad
    lost = min(columns, 2) + columns * (pad // 8) + max(0, pad % 8 + columns - 8)
    return 8 * -(-(size - 1 + lost) // columns) + 15


def formula_wait(frame_map, pattern, pad):
    words = formula_words(frame_map, pad)
    if pattern == "full":
        return words // 8
    if pattern == "seven":
        return (words + 12) // 7
    return (2 * words + 28) // 15


# ============================================================================
# Survey
# ============================================================================

MAPS = [(MODE_400, 8), (MODE_QUAD, 8)] + [(MODE_OTUC, c) for c in range(1, 9)]

PATTERN_LABELS = {
    "seven": "7 in every cycle",
    "nominal": "8 and 7 alternately",
    "full": "8 in every cycle",
}

PIPELINE_LABELS = {"release": "Release 1.1", "eco1": "ECO 1"}

DEFAULT_ROWS = 128
DEFAULT_PAD = 7
DEFAULT_COLUMNS = 6

# smallest range that the specification must cover
REQUIRED_PAD = 7
REQUIRED_COLUMNS = 3


def map_label(mode, columns):
    if mode == MODE_QUAD:
        return "4 x 100GbE"
    if mode == MODE_OTUC:
        return "OTUC, %d column%s" % (columns, "" if columns == 1 else "s")
    return mode


class Survey:
    """Worst wait by map, pattern and PAD_WORDS over every FRAME_ROWS at X below 64."""

    def __init__(self):
        self.enumerators = {}
        self.per_pad = {}
        shared = {}
        for mode, columns in MAPS:
            frame_map = FrameMap(mode, columns)
            for pattern in PATTERNS:
                key = (frame_map.quad, frame_map.columns, pattern)
                if key not in shared:
                    enumerator = Enumerator(frame_map, pattern, 0)
                    table = []
                    for pad in range(PAD_MAX + 1):
                        best = (-1, None)
                        for rows in range(ROWS_MIN, ROWS_MAX + 1):
                            wait = enumerator.worst(rows, pad)
                            if wait > best[0]:
                                best = (wait, rows)
                        table.append(best)
                    shared[key] = (enumerator, table)
                case = (mode, columns, pattern)
                self.enumerators[case], self.per_pad[case] = shared[key]

    def worst_point(self, cases, pad_limit=PAD_MAX):
        """Worst (wait, pad, rows, mode, columns, pattern), the largest pad and then the fewest rows first."""
        candidates = []
        for order, (mode, columns, pattern) in enumerate(cases):
            for pad in range(pad_limit + 1):
                wait, rows = self.per_pad[(mode, columns, pattern)][pad]
                candidates.append((-wait, -pad, rows, order, mode, columns, pattern))
        wait, pad, rows, _, mode, columns, pattern = min(candidates)
        return -wait, -pad, rows, mode, columns, pattern

    def pad_limit(self, mode, columns, pattern, pipeline):
        """Largest PAD_WORDS up to which every value meets the limit, or -1."""
        limit = -1
        for pad, (wait, _) in enumerate(self.per_pad[(mode, columns, pattern)]):
            if bound(pipeline, wait) > LIMIT:
                break
            limit = pad
        return limit

    def operating_range(self):
        pad_max = min(self.pad_limit(mode, 8, pattern, "eco1")
                      for mode in (MODE_400, MODE_QUAD) for pattern in PATTERNS)
        columns_min = None
        for columns in range(8, 0, -1):
            if all(self.pad_limit(MODE_OTUC, c, pattern, "eco1") >= pad_max
                   for c in range(columns, 9) for pattern in PATTERNS):
                columns_min = columns
            else:
                break
        return pad_max, columns_min

    def range_cases(self, columns_min):
        cases = [(MODE_400, 8, p) for p in PATTERNS] + [(MODE_QUAD, 8, p) for p in PATTERNS]
        for columns in range(columns_min, 9):
            cases += [(MODE_OTUC, columns, p) for p in PATTERNS]
        return cases

    def formula_excess(self, mode, columns):
        """Largest excess of the closed form over the enumeration; fails if it is ever below."""
        frame_map = FrameMap(mode, columns)
        excess = 0
        for pattern in PATTERNS:
            for pad, (wait, _) in enumerate(self.per_pad[(mode, columns, pattern)]):
                difference = formula_wait(frame_map, pattern, pad) - wait
                if difference < 0:
                    raise RuntimeError("closed form below the enumeration: %s %s PAD_WORDS %d"
                                       % (map_label(mode, columns), pattern, pad))
                excess = max(excess, difference)
        return excess


def locate(mode, columns, pattern, rows, pad, wait):
    """Worst word of one configuration by the walk, which must agree with the enumeration."""
    found = walk(FrameMap(mode, columns), rows, pad, 0, pattern)
    if found[0] != wait:
        raise RuntimeError("walk gives %d line cycles, enumeration %d: %s %s FRAME_ROWS %d PAD_WORDS %d"
                           % (found[0], wait, map_label(mode, columns), pattern, rows, pad))
    text = "(%d, %d)" % (found[3], found[4])
    if mode == MODE_QUAD:
        text += ", client %d" % found[5]
    return text


# ============================================================================
# Document
# ============================================================================

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def heading(text, rule):
    return [text, rule * len(text), ""]


def paragraph(text, width=110):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = word if not line else line + " " + word
    lines.append(line)
    return lines + [""]


def figure(value):
    return "%.2f" % value


def render(survey):
    out = [
        ".. Generated by scripts/latency_bound.py. Run \"python3 scripts/latency_bound.py\" (make",
        ".. latency-bound) to write it again, and \"--check\" to compare it with the script.",
        "",
        "=================",
        "RFA Latency Bound",
        "=================",
        "",
    ]
    out += paragraph(
        "The latency of a payload word is bounded by the fixed time of the pipeline plus the wait for the "
        "later line words that release its client word, counted in line cycles of 1.064 core cycles (RFA "
        "Specification, section 12.2). The tables below give the worst bound over every configuration that "
        "the registers accept, for the pipeline of release 1.1 and for the pipeline with ECO 1, which loads "
        "the Gray copy of the write pointer on the edge that writes the last column of a row. The wait is "
        "the same in both, so each worst point holds for both pipelines.")

    # fixed time
    out += heading("1 Fixed time", "=")
    out += paragraph("The fixed time of each pipeline is given in the following table, in core cycles.")
    steps = []
    for step, line, core in PIPELINES["release"]:
        present = any(s == step for s, _, _ in PIPELINES["eco1"])
        value = figure(line * LINE_CYCLE + core)
        steps.append([step[0].upper() + step[1:], value, value if present else "removed"])
    steps.append(["**Fixed time**", "**%s**" % figure(fixed_time("release")),
                  "**%s**" % figure(fixed_time("eco1"))])
    out += list_table(["Step", "Release 1.1", "ECO 1"], steps, [60, 20, 20])

    # coverage
    out += heading("2 Configurations covered", "=")
    out += paragraph(
        "The enumeration covers the 400GbE, 4 x 100GbE and OTUC client modes, OTUC_COLUMNS 1 to 8 (0 and "
        "values above 8 act as 8, and OTUC at 8 columns has the 400GbE frame map), FRAME_ROWS 64 to 2047 "
        "(values below 64 act as 64) and PAD_WORDS 0 to 63. The decoder delivers 7 words in every cycle, "
        "8 and 7 words alternately, or 8 words in every cycle, as the testbench drives them. Each frame "
        "starts in a new cycle, so the last cycle of a frame may be short, and the alternation runs on "
        "across frames from either phase.")
    out += paragraph(
        "The gearbox phase (400GbE and OTUC) or client calendar phase (4 x 100GbE) is 0 at the frame start "
        "that carries gb_sync and moves by the payload words of a frame, modulo 8 or 32. Every phase that it "
        "reaches is covered, together with either phase of the alternation.")
    out += paragraph(
        "A FAW offset X moves the first bit of every word X / 64 line words later (rounded down) while the "
        "line row that releases it stays the same, so no wait grows with X. The tables are worked out at X "
        "below 64 and hold as upper bounds for every offset up to 511.")
    out += paragraph(
        "A client word released well before the frame end sees no pad word and no frame end, so its wait "
        "depends only on its place from the frame start and on the two phases. The script sweeps those "
        "words once and works out the words near the frame end once per end layout. Its option --brute "
        "walks the whole stream, word by word, for a sample of configurations and compares the two. Each "
        "worst point below is also checked by that walk.")

    # worst by mode
    out += heading("3 Worst latency by client mode", "=")
    out += paragraph(
        "The worst bound of each client mode and delivery pattern over every configuration is given in the "
        "following table. Positions are (row, column) of the aligned frame. Of several configurations with "
        "the same wait, the one with the largest PAD_WORDS and then the fewest FRAME_ROWS is listed.")
    rows_out = []
    for mode, columns in MAPS:
        for pattern in PATTERNS:
            wait, pad, rows, _, _, _ = survey.worst_point([(mode, columns, pattern)])
            rows_out.append([map_label(mode, columns), PATTERN_LABELS[pattern], wait,
                             figure(bound("release", wait)), figure(bound("eco1", wait)),
                             rows, pad, "0 to 63", locate(mode, columns, pattern, rows, pad, wait)])
    out += list_table(["Client mode", "Valid words per line cycle", "Wait (line cycles)", "Release 1.1",
                       "ECO 1", "FRAME_ROWS", "PAD_WORDS", "FAW offset", "Worst word"], rows_out,
                      [14, 14, 9, 9, 9, 9, 9, 9, 18])

    # pad limits
    out += heading("4 PAD_WORDS that meet the limit", "=")
    out += paragraph(
        "The largest PAD_WORDS up to which every FRAME_ROWS and FAW offset meets the limit of %d core "
        "cycles is given in the following table. A dash means that PAD_WORDS 0 already exceeds it." % LIMIT)
    rows_out = []
    for mode, columns in MAPS:
        for pattern in PATTERNS:
            cells = []
            for pipeline in ("release", "eco1"):
                limit = survey.pad_limit(mode, columns, pattern, pipeline)
                cells.append("-" if limit < 0 else limit)
            rows_out.append([map_label(mode, columns), PATTERN_LABELS[pattern]] + cells)
    out += list_table(["Client mode", "Valid words per line cycle", "Release 1.1", "ECO 1"], rows_out,
                      [30, 30, 20, 20])

    # operating range
    pad_max, columns_min = survey.operating_range()
    out += heading("5 Operating range", "=")
    cases = survey.range_cases(columns_min)
    wait, pad, rows, mode, columns, pattern = survey.worst_point(cases, pad_max)
    out += paragraph(
        "The widest range of the form \"PAD_WORDS up to a value, OTUC_COLUMNS from a value\" in which "
        "the ECO 1 bound meets the limit for every client mode, FRAME_ROWS, FAW offset and delivery "
        "pattern is PAD_WORDS 0 to %d with OTUC_COLUMNS %d to 8 (and 0 and values above 8, which act "
        "as 8)." % (pad_max, columns_min))
    if pad_max < REQUIRED_PAD or columns_min is None or columns_min > REQUIRED_COLUMNS:
        out += paragraph(
            "This range does not contain PAD_WORDS 0 to %d in every client mode with OTUC_COLUMNS %d "
            "to 8." % (REQUIRED_PAD, REQUIRED_COLUMNS))
    out += paragraph("The worst bound in the range is given in the following table.")
    out += list_table(
        ["Pipeline", "Bound", "Margin", "Client mode", "Valid words per line cycle", "FRAME_ROWS",
         "PAD_WORDS", "FAW offset", "Worst word"],
        [[PIPELINE_LABELS[p], figure(bound(p, wait)), figure(LIMIT - bound(p, wait)),
          map_label(mode, columns), PATTERN_LABELS[pattern], rows, pad, "0 to 63",
          locate(mode, columns, pattern, rows, pad, wait)]
         for p in ("release", "eco1")],
        [10, 8, 8, 14, 14, 9, 9, 9, 19])

    out += paragraph(
        "The bound at the defaults (FRAME_ROWS %d, PAD_WORDS %d, OTUC_COLUMNS %d, any FAW offset) is given "
        "in the following table." % (DEFAULT_ROWS, DEFAULT_PAD, DEFAULT_COLUMNS))
    rows_out = []
    for mode, columns in ((MODE_400, 8), (MODE_QUAD, 8), (MODE_OTUC, DEFAULT_COLUMNS)):
        for pattern in PATTERNS:
            wait = survey.enumerators[(mode, columns, pattern)].worst(DEFAULT_ROWS, DEFAULT_PAD)
            rows_out.append([map_label(mode, columns), PATTERN_LABELS[pattern], wait,
                             figure(bound("release", wait)), figure(bound("eco1", wait)),
                             figure(LIMIT - bound("eco1", wait)),
                             locate(mode, columns, pattern, DEFAULT_ROWS, DEFAULT_PAD, wait)])
    out += list_table(["Client mode", "Valid words per line cycle", "Wait (line cycles)", "Release 1.1",
                       "ECO 1", "ECO 1 margin", "Worst word"], rows_out, [16, 18, 10, 10, 10, 10, 26])

    # closed form
    out += heading("6 Closed form outside the range", "=")
    out += paragraph(
        "The closed form of the RFA Specification, section 12.3, bounds the wait from the words that a "
        "client word spanning a frame end waits for. It is compared with the enumeration at every "
        "PAD_WORDS and delivery pattern. It is never below it, and it exceeds it by at most the number of "
        "line cycles given in the following table.")
    rows_out = [[map_label(mode, columns), survey.formula_excess(mode, columns)] for mode, columns in MAPS]
    out += list_table(["Client mode", "Largest excess (line cycles)"], rows_out, [50, 50])

    while out and out[-1] == "":
        out.pop()
    return "\n".join(out) + "\n"


# ============================================================================
# Measured figures
# ============================================================================

MEASURED_COLUMNS = ["run", "client_mode", "frame_rows", "pad_words", "otuc_columns", "faw_offset",
                    "pattern", "measured", "source"]


def parse_measured(path):
    """Rows of a measured-figure file; every line that is neither a comment nor a point is an error."""
    points = []
    errors = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",")]
            if header is None:
                if fields != MEASURED_COLUMNS:
                    errors.append("line %d: header is not %s" % (number, ",".join(MEASURED_COLUMNS)))
                    break
                header = fields
                continue
            if len(fields) != len(MEASURED_COLUMNS):
                errors.append("line %d: %d fields, expected %d"
                              % (number, len(fields), len(MEASURED_COLUMNS)))
                continue
            point = dict(zip(MEASURED_COLUMNS, fields))
            try:
                if point["client_mode"] not in (MODE_400, MODE_QUAD, MODE_OTUC):
                    raise ValueError("unknown client mode %s" % point["client_mode"])
                if point["pattern"] not in PATTERNS:
                    raise ValueError("unknown pattern %s" % point["pattern"])
                for name, top in (("frame_rows", ROWS_MAX), ("pad_words", PAD_MAX), ("otuc_columns", 15),
                                  ("faw_offset", OFFSET_MAX)):
                    point[name] = int(point[name])
                    if not 0 <= point[name] <= top:
                        raise ValueError("%s %d out of range" % (name, point[name]))
                point["measured"] = float(point["measured"])
            except ValueError as error:
                errors.append("line %d: %s" % (number, error))
                continue
            point["line"] = number
            points.append(point)
    if header is None and not errors:
        errors.append("no header line")
    if not points and not errors:
        errors.append("no measured points")
    return points, errors


def check_measured(path, pipeline):
    try:
        points, errors = parse_measured(path)
    except OSError as error:
        print("FAIL: cannot read %s: %s" % (path, error))
        return 1
    for error in errors:
        print("FAIL: %s: %s" % (path, error))
    if errors:
        return 1

    enumerators = {}
    failures = 0
    largest = None
    print("%-28s %-10s %5s %4s %4s %4s %-8s %7s %8s %6s" % (
        "run", "mode", "rows", "pad", "cols", "X", "pattern", "bound", "measured", "diff"))
    for point in points:
        frame_map = FrameMap(point["client_mode"], point["otuc_columns"])
        key = (point["client_mode"], frame_map.columns, point["pattern"], point["faw_offset"] // 64)
        if key not in enumerators:
            enumerators[key] = Enumerator(frame_map, point["pattern"], point["faw_offset"] // 64)
        wait = enumerators[key].worst(point["frame_rows"], point["pad_words"])
        limit = round(bound(pipeline, wait), 2)
        difference = round(limit - point["measured"], 2)
        print("%-28s %-10s %5d %4d %4d %4d %-8s %7.2f %8.2f %6.2f" % (
            point["run"], point["client_mode"], point["frame_rows"], point["pad_words"],
            point["otuc_columns"], point["faw_offset"], point["pattern"], limit, point["measured"],
            difference))
        if largest is None or difference > largest[0]:
            largest = (difference, point["run"])
        # Both figures are printed to two decimals, so one step of rounding is allowed.
        if difference < -0.01 - 1e-9:
            print("FAIL: line %d: measured %.2f exceeds the bound %.2f by %.2f cycles (%s)" % (
                point["line"], point["measured"], limit, -difference, point["run"]))
            failures += 1
    print("largest difference, bound less measured: %.2f cycles (%s)" % largest)
    if failures:
        print("FAIL: %d measured figure%s above the %s bound"
              % (failures, "" if failures == 1 else "s", PIPELINE_NAMES[pipeline]))
        return 1
    print("PASS: %d measured figures within the %s bound" % (len(points), PIPELINE_NAMES[pipeline]))
    return 0


# ============================================================================
# Brute-force comparison
# ============================================================================

def brute_sample(count, seed):
    import random
    chooser = random.Random(seed)
    sample = []
    for mode, columns in MAPS:
        for pattern in PATTERNS:
            sample.append((mode, columns, pattern, ROWS_MIN, 7, 0))
            sample.append((mode, columns, pattern, 79, PAD_MAX, 63))
    while len(sample) < count:
        mode, columns = chooser.choice(MAPS)
        pattern = chooser.choice(PATTERNS)
        spread = chooser.random()
        top = 160 if spread < 0.6 else (600 if spread < 0.9 else ROWS_MAX)
        sample.append((mode, columns, pattern, chooser.randint(ROWS_MIN, top), chooser.randint(0, PAD_MAX),
                       chooser.randint(0, OFFSET_MAX)))
    return sample[:count]


def run_brute(count, seed):
    enumerators = {}
    mismatches = 0
    for mode, columns, pattern, rows, pad, offset in brute_sample(count, seed):
        frame_map = FrameMap(mode, columns)
        for shift in sorted({0, offset // 64}):
            key = (frame_map.quad, frame_map.columns, pattern, shift)
            if key not in enumerators:
                enumerators[key] = Enumerator(frame_map, pattern, shift)
        walked = walk(frame_map, rows, pad, offset, pattern)[0]
        enumerated = enumerators[(frame_map.quad, frame_map.columns, pattern, offset // 64)].worst(rows, pad)
        at_zero = enumerators[(frame_map.quad, frame_map.columns, pattern, 0)].worst(rows, pad)
        state = "ok"
        if walked != enumerated:
            state = "MISMATCH"
        elif enumerated > at_zero:
            state = "ABOVE X 0"
        if state != "ok":
            mismatches += 1
        print("%-9s %-18s %-8s rows %4d pad %2d X %3d  walk %2d  enumeration %2d  X 0 %2d" % (
            state, map_label(mode, columns), pattern, rows, pad, offset, walked, enumerated, at_zero))
    if mismatches:
        print("FAIL: %d of %d configurations differ" % (mismatches, count))
        return 1
    print("PASS: walk and enumeration agree on %d configurations, none above its value at X 0" % count)
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Worst-case latency bound of the RFA over every frame map.")
    parser.add_argument("--output", default="doc/latency_bound.rst", help="table to write or check")
    parser.add_argument("--check", action="store_true", help="fail if the committed table differs")
    parser.add_argument("--measured", metavar="FILE", help="compare measured figures with a pipeline's bound")
    parser.add_argument("--pipeline", choices=sorted(PIPELINES), default="release",
                        help="pipeline whose bound --measured uses")
    parser.add_argument("--brute", metavar="COUNT", type=int, help="compare with a walk of the stream")
    parser.add_argument("--seed", type=int, default=1, help="seed of the --brute sample")
    arguments = parser.parse_args()

    if arguments.measured:
        return check_measured(arguments.measured, arguments.pipeline)
    if arguments.brute:
        return run_brute(arguments.brute, arguments.seed)

    text = render(Survey())
    if arguments.check:
        try:
            with open(arguments.output) as handle:
                committed = handle.read()
        except OSError as error:
            print("FAIL: cannot read %s: %s" % (arguments.output, error))
            return 1
        if committed != text:
            old = committed.splitlines()
            new = text.splitlines()
            common = min(len(old), len(new))
            line = next((i for i in range(common) if old[i] != new[i]), common)
            print("FAIL: %s differs from the script's output from line %d" % (arguments.output, line + 1))
            return 1
        print("PASS: %s matches the script's output" % arguments.output)
        return 0

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
