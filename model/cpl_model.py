"""Reference model of nalanda_cpl.

Merge-queue overflow depends on the merge engine's cycle timing and is not
modelled: merge_overflow is always 0 here, and the cases keep the queue far
from full.
"""

import itertools
from dataclasses import dataclass, field

LABELS = 512
COUNT_LIMIT = 1023
PASS_LIMIT = 16
MAX_PAIRS = 512
MIN_PAIRS = 8
G_MIN = 2048
W_MIN = {8: 5400, 4: 6424}

CONVERGED = 0
NO_PLANE = 1
NO_START = 2
OUT_OF_RANGE = 3
NOT_CONVERGED = 4

BELOW = -64


@dataclass(frozen=True)
class Config:
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    band_low: int
    band_high: int
    copl_limit: int
    lift_limit: int
    reference: int

    def fields(self):
        return (self.x_min, self.x_max, self.y_min, self.y_max, self.band_low,
                self.band_high, self.copl_limit, self.lift_limit,
                self.reference)

    def ring_bits(self):
        widths = (10, 10, 10, 10, 14, 14, 14, 14, 14)
        value = 0
        shift = 0
        for item, width in zip(self.fields(), widths):
            assert 0 <= item < (1 << width)
            value |= item << shift
            shift += width
        return value


class Frame:
    """Pixels of one frame: a background height and the listed exceptions."""

    def __init__(self, width, rows, background=0):
        assert width % 2 == 0 and width > 0 and rows > 0
        self.width = width
        self.rows = rows
        self.background = background
        self.pixels = {}
        self.items = []
        self.row_widths = {}

    def pix(self, x, y, h):
        self.pixels[(x, y)] = h
        self.items.append(("PIX", x, y, h))

    def rect(self, x0, y0, x1, y1, h):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                self.pixels[(x, y)] = h
        self.items.append(("RECT", x0, y0, x1, y1, h))

    def row(self, y, width):
        assert width % 2 == 0 and width > 0
        self.row_widths[y] = width
        self.items.append(("ROW", y, width))

    def row_width(self, y):
        return self.row_widths.get(y, self.width)

    def height(self, x, y):
        return self.pixels.get((x, y), self.background)


def tip_flag(frame, cfg, x, y):
    if not (cfg.x_min <= x <= cfg.x_max and cfg.y_min <= y <= cfg.y_max):
        return False
    return cfg.band_low <= frame.height(x, y) <= cfg.band_high


def tip_masks(frame, cfg):
    """Non-zero east_tip values by (pair, row)."""
    masks = {}
    if cfg is None:
        return masks
    in_band = cfg.band_low <= frame.background <= cfg.band_high
    for y in range(cfg.y_min, min(cfg.y_max, frame.rows - 1) + 1):
        last = min(cfg.x_max, frame.row_width(y) - 1)
        if in_band:
            columns = range(cfg.x_min, last + 1)
        else:
            columns = sorted(x for (x, row) in frame.pixels
                             if row == y and cfg.x_min <= x <= last)
        for x in columns:
            if tip_flag(frame, cfg, x, y):
                pair = x // 2
                masks[(pair, y)] = masks.get((pair, y), 0) | (1 << (x & 1))
    return masks


# frame format and window end

@dataclass
class Format:
    row_start: list
    last_pair: int
    window_end: object = None
    fault: object = None
    fault_cycle: object = None
    fault_stop: object = None


def frame_format(frame, cfg, row_gap):
    """Cycle offsets from west_sof of the window end and of a format fault.

    fault_stop is (row, pair): labeling covers only pairs before it.
    A cycle of None means the next frame's west_sof.
    """
    starts = []
    cycle = 0
    for y in range(frame.rows):
        starts.append(cycle)
        cycle += frame.row_width(y) // 2 + row_gap
    last_pair = cycle - row_gap - 1
    result = Format(starts, last_pair)

    def row_end(y):
        return starts[y + 1] if y + 1 < frame.rows else None

    window_end = None
    if cfg.y_max < frame.rows:
        pair = cfg.x_max // 2
        if pair < frame.row_width(cfg.y_max) // 2:
            window_end = starts[cfg.y_max] + pair
        else:
            window_end = row_end(cfg.y_max)
            if window_end is None:
                raise ValueError("window ends at the next west_sof")
    result.window_end = window_end

    def before_end(at):
        if window_end is None:
            return True
        if at is None:
            return False
        return at <= window_end

    first = frame.row_width(0) // 2
    faults = []
    if first > MAX_PAIRS:
        faults.append(("long", starts[0] + MAX_PAIRS, (0, MAX_PAIRS)))
    elif first < MIN_PAIRS:
        faults.append(("length", row_end(0), (1, 0)))
    else:
        for y in range(1, frame.rows):
            pairs = frame.row_width(y) // 2
            if pairs > first:
                faults.append(("length", starts[y] + first, (y, first)))
                break
            if pairs < first:
                faults.append(("length", row_end(y), (y + 1, 0)))
                break
    for cause, at, stop in faults:
        if at is None and window_end is None:
            raise ValueError("short last row and open window meet at one west_sof")
        if before_end(at):
            result.fault = cause
            result.fault_cycle = at
            result.fault_stop = stop
    return result


# labeler

@dataclass
class Labeling:
    labels: dict
    masks: dict
    label_count: int
    exhausted: bool
    parent: list
    records: dict
    events: list


def label_frame(frame, cfg, stop=None):
    """Labels of the tip pairs, with merges and records, in pair order."""
    masks = tip_masks(frame, cfg)
    pairs0 = frame.row_width(0) // 2
    parent = []
    records = {}
    labels = {}
    events = []
    exhausted = False
    upper_mask = [0] * pairs0
    upper_label = [0] * pairs0

    def find(label):
        while parent[label] != label:
            label = parent[label]
        return label

    def union(a, b):
        ra = find(a)
        rb = find(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)

    for y in range(frame.rows):
        pairs = frame.row_width(y) // 2
        row_mask = [0] * max(pairs, pairs0)
        row_label = [0] * max(pairs, pairs0)
        left_mask = 0
        left_label = 0
        for p in range(pairs):
            if stop is not None and (y, p) >= stop:
                break
            m = masks.get((p, y), 0)
            if m == 0:
                left_mask = 0
                continue

            def upper(k):
                if y == 0 or k < 0 or k >= pairs0:
                    return 0, 0
                return upper_mask[k], upper_label[k]

            touched = []
            left = (m & 1) and (left_mask & 2)
            if left:
                touched.append(left_label)
            mask_a, label_a = upper(p - 1)
            if (m & 1) and (mask_a & 2):
                touched.append(label_a)
            mask_b, label_b = upper(p)
            if mask_b:
                touched.append(label_b)
            mask_c, label_c = upper(p + 1)
            if (m & 2) and (mask_c & 1):
                touched.append(label_c)

            if touched:
                label = touched[0]
            elif len(parent) < LABELS:
                label = len(parent)
                parent.append(label)
                records[label] = [0, 0, 0, 0]
            else:
                # exhausted: background for the labeler, label 0 on the east port
                exhausted = True
                labels[(p, y)] = 0
                left_mask = 0
                continue

            for other in dict.fromkeys(touched):
                if other != label:
                    events.append((y, p, label, other))
                    union(label, other)

            labels[(p, y)] = label
            record = records[label]
            for bit in range(2):
                if m & (1 << bit):
                    x = 2 * p + bit
                    record[0] += 1
                    record[1] += x
                    record[2] += y
                    record[3] = max(record[3], frame.height(x, y))
            row_mask[p] = m
            row_label[p] = label
            left_mask = m
            left_label = label
        upper_mask = row_mask[:pairs0]
        upper_label = row_label[:pairs0]
        if stop is not None and (y + 1, 0) >= stop:
            break

    for (p, y) in masks:
        labels.setdefault((p, y), 0)
    return Labeling(labels, masks, len(parent), exhausted, parent, records,
                    events)


# extraction

@dataclass
class Tip:
    x: object
    y: object
    z: int
    count: int
    labels: list


def saturate(value, low, high):
    return max(low, min(high, value))


def extract(labeling, reference):
    """Tips in extraction order: roots walked from the highest label down."""
    parent = labeling.parent

    def root(label):
        while parent[label] != label:
            label = parent[label]
        return label

    members = {}
    for label in range(labeling.label_count):
        members.setdefault(root(label), []).append(label)
    tips = []
    oversize = False
    for label in range(labeling.label_count - 1, -1, -1):
        if parent[label] != label:
            continue
        count = sum(labeling.records[k][0] for k in members[label])
        sx = sum(labeling.records[k][1] for k in members[label])
        sy = sum(labeling.records[k][2] for k in members[label])
        peak = max(labeling.records[k][3] for k in members[label])
        z = saturate(peak - reference, -2048, 2047)
        if count >= COUNT_LIMIT:
            oversize = True
            tips.append(Tip(None, None, z, COUNT_LIMIT, members[label]))
        else:
            x = (2 * sx + count) // (2 * count)
            y = (2 * sy + count) // (2 * count)
            tips.append(Tip(x, y, z, count, members[label]))
    return tips, oversize


def extremes(points):
    """Slots 0..7: min x, max x, min y, max y, min x+y, max x+y, min x-y, max x-y."""
    keys = (lambda p: p[0], lambda p: p[1], lambda p: p[0] + p[1],
            lambda p: p[0] - p[1])
    slots = []
    for key in keys:
        low = high = 0
        for index, point in enumerate(points):
            if key(point) < key(points[low]):
                low = index
            if key(point) > key(points[high]):
                high = index
        slots += [low, high]
    return slots


def body_center(points):
    if not points:
        return 0, 0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs) + max(xs), min(ys) + max(ys)


# seating-plane search

def cross(ax, ay, bx, by):
    return ax * by - ay * bx


def sign(value):
    return (value > 0) - (value < 0)


def weights(corners, px, py):
    (x0, y0), (x1, y1), (x2, y2) = corners
    a0 = cross(x1 - px, y1 - py, x2 - px, y2 - py)
    a1 = cross(x2 - px, y2 - py, x0 - px, y0 - py)
    a2 = cross(x0 - px, y0 - py, x1 - px, y1 - py)
    return a0, a1, a2


def contains(corners, px, py):
    a = weights(corners, px, py)
    d = sign(sum(a))
    return all(item * d >= 0 for item in a)


def area2(corners):
    return sum(weights(corners, 0, 0))


@dataclass
class Plane:
    det: int
    nx: int
    ny: int
    s: int
    gx: int
    gy: int
    c: int


def gradient(n, det, s):
    magnitude = (abs(n) * (1 << (15 - s)) + abs(det)) // (2 * abs(det))
    return sign(n) * sign(det) * min(32767, magnitude)


def solve_plane(vertices):
    """Plane through three (x, y, z) tips, or None when no scale fits."""
    (x0, y0, z0), (x1, y1, z1), (x2, y2, z2) = vertices
    dx1, dy1, dz1 = x1 - x0, y1 - y0, z1 - z0
    dx2, dy2, dz2 = x2 - x0, y2 - y0, z2 - z0
    det = dx1 * dy2 - dx2 * dy1
    nx = dz1 * dy2 - dz2 * dy1
    ny = dx1 * dz2 - dx2 * dz1
    for s in range(8):
        limit = (2 << s) * abs(det)
        if abs(nx) < limit and abs(ny) < limit:
            gx = gradient(nx, det, s)
            gy = gradient(ny, det, s)
            c = z0 * (1 << (14 - s)) - gx * x0 - gy * y0
            return Plane(det, nx, ny, s, gx, gy, c)
    return None


def lane_q(plane, tip):
    x, y, z = tip
    f = z * (1 << (14 - plane.s)) - plane.c - plane.gx * x - plane.gy * y
    return f >> 7


@dataclass
class PassRecord:
    triangle: tuple
    plane: object
    entering: object = None
    entering_q: object = None
    top_q: object = None
    leaving_slot: object = None


@dataclass
class Search:
    status: int
    passes: int
    start: object = None
    triangle: object = None
    plane: object = None
    q: list = field(default_factory=list)
    history: list = field(default_factory=list)

    @property
    def reported(self):
        return self.status in (CONVERGED, NOT_CONVERGED)


def start_triangle(points, slots, center):
    any_area = False
    for i, j, k in itertools.combinations(range(8), 3):
        tips = (slots[i], slots[j], slots[k])
        if len(set(tips)) < 3:
            continue
        corners = [(2 * points[t][0], 2 * points[t][1]) for t in tips]
        if area2(corners) == 0:
            continue
        any_area = True
        if contains(corners, *center):
            return tips, any_area
    return None, any_area


def search(tips, center=None, slots=None, limit=PASS_LIMIT):
    """Seating-plane search over (x, y, z) tips in tip order."""
    points = [(t[0], t[1]) for t in tips]
    if center is None:
        center = body_center(points)
    if not tips:
        return Search(NO_PLANE, 0)
    if slots is None:
        slots = extremes(points)
    start, any_area = start_triangle(points, slots, center)
    if start is None:
        return Search(NO_PLANE if not any_area else NO_START, 0)
    result = Search(NOT_CONVERGED, 0, start=start)
    triangle = list(start)
    for number in range(1, limit + 1):
        plane = solve_plane([tips[t] for t in triangle])
        record = PassRecord(tuple(triangle), plane)
        if plane is None:
            result.status = OUT_OF_RANGE
            result.passes = number - 1
            result.history.append(record)
            return result
        q = [lane_q(plane, tip) for tip in tips]
        entering = min(range(len(tips)), key=lambda t: (q[t], t))
        top = max(range(len(tips)), key=lambda t: (q[t], -t))
        record.entering = entering
        record.entering_q = q[entering]
        record.top_q = q[top]
        result.history.append(record)
        result.passes = number
        result.triangle = tuple(triangle)
        result.plane = plane
        result.q = q
        if q[entering] >= BELOW:
            result.status = CONVERGED if plane.s == 0 else OUT_OF_RANGE
            return result
        if number == limit:
            # the 16th plane is reported only when it is in the Q1.14 range
            result.status = NOT_CONVERGED if plane.s == 0 else OUT_OF_RANGE
            return result
        corners = [(2 * points[t][0], 2 * points[t][1]) for t in triangle]
        d = sign(area2(corners))
        lam = [a * d for a in weights(corners, *center)]
        ex, ey = 2 * points[entering][0], 2 * points[entering][1]
        alpha = [a * d for a in weights(corners, ex, ey)]
        leaving = None
        for slot in range(3):
            if alpha[slot] <= 0:
                continue
            if leaving is None:
                leaving = slot
                continue
            lhs = lam[slot] * alpha[leaving]
            rhs = lam[leaving] * alpha[slot]
            if lhs < rhs or (lhs == rhs and triangle[slot] < triangle[leaving]):
                leaving = slot
        record.leaving_slot = leaving
        triangle[leaving] = entering
    return result


def lift_of(q):
    return saturate((q + 64) >> 7, -8192, 8191)


# frame result and report words

@dataclass
class Result:
    tips: list
    center: object
    slots: object
    search: object
    lifts: list
    coplanarity: object
    verdict: bool
    passes_part: bool
    fails: list
    label_exhausted: bool
    merge_overflow: bool
    oversize: bool
    label_count: int
    undefined: bool


def evaluate(labeling, cfg):
    tips, oversize = extract(labeling, cfg.reference)
    flags = labeling.exhausted or oversize
    undefined = any(t.x is None for t in tips)
    if undefined and len(tips) < 3:
        # fewer than three tips give status 1 wherever they are
        return Result(tips, None, None, Search(NO_PLANE, 0), [0] * len(tips),
                      0, False, False, [False] * len(tips),
                      labeling.exhausted, False, oversize,
                      labeling.label_count, True)
    if undefined:
        return Result(tips, None, None, None, [None] * len(tips), None, False,
                      False, [False] * len(tips), labeling.exhausted, False,
                      oversize, labeling.label_count, True)
    points = [(t.x, t.y) for t in tips]
    center = body_center(points)
    slots = extremes(points) if tips else None
    found = search([(t.x, t.y, t.z) for t in tips], center, slots)
    if found.reported:
        lifts = [lift_of(q) for q in found.q]
        coplanarity = max(lifts)
    else:
        lifts = [0] * len(tips)
        coplanarity = 0
    verdict = found.status == CONVERGED and not flags
    fails = [verdict and lift > cfg.lift_limit for lift in lifts]
    passes_part = verdict and coplanarity <= cfg.copl_limit and not any(fails)
    return Result(tips, center, slots, found, lifts, coplanarity, verdict,
                  passes_part, fails, labeling.exhausted, False, oversize,
                  labeling.label_count, False)


class Word:
    """A 32-bit report word with a mask of the bits that the model defines."""

    def __init__(self):
        self.value = 0
        self.known = 0

    def put(self, value, low, width):
        mask = (1 << width) - 1
        if value is None:
            self.known &= ~(mask << low)
            return self
        self.value |= (value & mask) << low
        self.known |= mask << low
        return self

    def text(self):
        digits = []
        for shift in range(28, -4, -4):
            if (self.known >> shift) & 0xF == 0xF:
                digits.append("%x" % ((self.value >> shift) & 0xF))
            else:
                digits.append("x")
        return "".join(digits)

    def matches(self, value):
        return (value & self.known) == (self.value & self.known)


def report_words(result):
    found = result.search
    undefined = found is None
    head0 = Word()
    head0.known = 0xFFFFFFFF
    head0.put(None if undefined else result.coplanarity, 0, 14)
    head0.put(int(result.verdict), 14, 1)
    head0.put(int(result.passes_part), 15, 1)
    head0.put(None if undefined else found.passes, 16, 5)
    head0.put(None if undefined else found.status, 21, 3)
    head0.put(int(result.label_exhausted), 24, 1)
    head0.put(int(result.merge_overflow), 25, 1)
    head0.put(int(result.oversize), 26, 1)
    head1 = Word()
    head1.known = 0xFFFFFFFF
    head1.put(len(result.tips), 0, 10)
    center = result.center or (None, None)
    head1.put(center[0], 10, 11)
    head1.put(center[1], 21, 11)
    words = [head0, head1]
    vertices = set(found.triangle) if found and found.reported else set()
    for index, tip in enumerate(result.tips):
        a = Word()
        a.known = 0xFFFFFFFF
        a.put(tip.x, 0, 10).put(tip.y, 10, 10).put(tip.z, 20, 12)
        b = Word()
        b.known = 0xFFFFFFFF
        b.put(result.lifts[index], 0, 14)
        b.put(int(result.fails[index]), 14, 1)
        b.put(None if undefined else int(index in vertices), 15, 1)
        b.put(index, 16, 9)
        words += [a, b]
    return words


# frame-level rules

@dataclass
class Outcome:
    frame: object
    cfg: object
    sof: int
    drop: object = None
    labels: dict = field(default_factory=dict)
    masks: dict = field(default_factory=dict)
    result: object = None
    window_end: object = None
    last_pair: int = 0
    labeling: object = None


class Core:
    """Frame sequence of one case file, with the drop rules.

    Time is counted in core cycles of accepted pairs. A configuration write
    or a reset takes ring-clock time that the model does not know, so a drop
    that would depend on it is refused as an ill-posed case.
    """

    def __init__(self, lanes=None):
        self.lanes = lanes
        self.configured = False
        self.cfg = None
        self.written = False
        self.holding = None
        self.time = -1
        self.last_window_end = None
        self.slack = False
        self.open = None
        self.outcomes = []
        self.after_core_reset = False
        self.dropped = 0

    def configure(self, cfg):
        self.holding = cfg
        self.written = True
        self.cfg = cfg
        self.configured = True
        self.slack = True
        self.after_core_reset = False

    def reset(self, which):
        assert which in ("core", "ring", "both")
        if self.open is not None:
            raise ValueError("reset with a window open")
        if which in ("ring", "both"):
            self.written = False
        if which in ("core", "both"):
            self.configured = False
            self.cfg = None
            self.last_window_end = None
            self.after_core_reset = True
            self.dropped = 0
        self.slack = True

    def _w_min(self):
        if self.lanes is None:
            return None
        return W_MIN[self.lanes]

    def _spacing_drop(self, interval, limit, cause):
        """True when interval is under limit; refuses a LANES-dependent case."""
        if isinstance(limit, int):
            dropped = interval < limit
        else:
            low = interval < W_MIN[8]
            high = interval < W_MIN[4]
            if low != high:
                raise ValueError("%s depends on LANES (interval %d)"
                                 % (cause, interval))
            dropped = high
        if dropped and self.slack:
            raise ValueError("%s would depend on ring timing" % cause)
        return dropped

    def frame(self, frame, gap, row_gap=0, cfg_during=None):
        sof = self.time + gap + 1
        if self.open is not None:
            self.open.drop = "open"
            self.dropped += 1
            self.open = None

        if self.after_core_reset and self.written:
            # the ring repeats the transfer after a core reset by itself
            if gap < 8:
                pass
            elif gap >= 4000:
                self.configured = True
                self.cfg = self.holding
                self.after_core_reset = False
            else:
                raise ValueError("configured state after reset is timing dependent")

        cfg = self.cfg if self.configured else None
        outcome = Outcome(frame, cfg, sof)
        self.outcomes.append(outcome)
        if cfg_during is not None:
            # written while this frame streams, so it adds no idle time
            slack = self.slack
            self.configure(cfg_during)
            self.slack = slack

        layout = None
        if cfg is not None:
            layout = frame_format(frame, cfg, row_gap)
            outcome.last_pair = sof + layout.last_pair
        else:
            starts = 0
            for y in range(frame.rows):
                starts += frame.row_width(y) // 2 + row_gap
            outcome.last_pair = sof + starts - row_gap - 1
        self.time = outcome.last_pair

        if cfg is None:
            outcome.drop = "unconfigured"
            self.dropped += 1
            return outcome

        outcome.masks = tip_masks(frame, cfg)
        early = (self.last_window_end is not None and
                 self._spacing_drop(sof - self.last_window_end, G_MIN, "early"))
        if early:
            outcome.drop = "early"
            outcome.labels = {key: 0 for key in outcome.masks}
            self.dropped += 1
            return outcome

        stop = layout.fault_stop
        labeling = label_frame(frame, cfg, stop)
        outcome.labeling = labeling
        outcome.labels = labeling.labels
        if layout.fault is not None:
            outcome.drop = layout.fault
            self.dropped += 1
            return outcome
        if layout.window_end is None:
            self.open = outcome
            return outcome

        window_end = sof + layout.window_end
        outcome.window_end = window_end
        limit = self._w_min() or "both"
        busy = (self.last_window_end is not None and
                self._spacing_drop(window_end - self.last_window_end, limit,
                                   "busy"))
        self.last_window_end = window_end
        self.slack = False
        if busy:
            outcome.drop = "busy"
            self.dropped += 1
            return outcome
        outcome.result = evaluate(labeling, cfg)
        return outcome

    def finish(self):
        if self.open is not None:
            raise ValueError("the last frame's window never ends")
        return self.outcomes
