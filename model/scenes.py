from clownfish_model import COLUMNS, KNOTS, LINES, PEAKS, PIXELS, make_limit_word

THRESHOLD = 64
NOISE = 48
PIXEL = 32


class Random:
    # xorshift32, so that the scenes do not depend on the library's generator
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 1) & 0xFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.next() % (high - low + 1)


class Spot:
    __slots__ = ("centre", "peak", "half")

    def __init__(self, centre, peak=220, half=3):
        self.centre = centre
        self.peak = peak
        self.half = half


# A pixel is background noise, uniform in 0 to noise, plus the profile of any spot that covers it.
# A spot at depth centre with peak value peak and half-width half pixels adds, to each pixel x with
# distance |32x - centre| below 32*half, the value
#     (threshold + 1) + (peak - threshold - 1) * (32*half - distance) // (32*half)
# so every covered pixel is lit whatever its noise, and no other pixel is, because noise stays at or
# below the threshold. A spot gives one run of at most 2*half + 1 pixels, and its centroid lies within
# about a pixel of centre. Pixels saturate at 255.
# Depths are in 1/32 pixel, as in the chip, and all arithmetic is integer.
def render(spots, random, threshold=THRESHOLD, noise=NOISE):
    values = [random.below(noise + 1) for x in range(PIXELS)]
    for spot in spots:
        reach = PIXEL * spot.half
        first = max(0, (spot.centre - reach) // PIXEL)
        last = min(PIXELS - 1, (spot.centre + reach) // PIXEL + 1)
        for x in range(first, last + 1):
            distance = abs(PIXEL * x - spot.centre)
            if distance >= reach:
                continue
            profile = (threshold + 1) + (spot.peak - threshold - 1) * (reach - distance) // reach
            values[x] = min(255, values[x] + profile)
    return values


class SceneFrame:
    def __init__(self, spots, blanking=2, gap=1, cut=None, wait_idle=False, reset_before=None):
        # spots: one list of Spot per column
        self.spots = spots
        self.blanking = blanking
        self.gap = gap
        self.cut = cut
        self.wait_idle = wait_idle
        self.reset_before = reset_before


class Scene:
    # limits holds the words loaded from address first_limit on
    def __init__(self, name, seed, frames, limits, threshold=THRESHOLD, link_window=0x40,
                 min_points=8, noise=NOISE, first_limit=0, peaks=PEAKS):
        self.name = name
        self.peaks = peaks
        self.seed = seed
        self.frames = frames
        self.limits = limits
        self.first_limit = first_limit
        self.threshold = threshold
        self.link_window = link_window
        self.min_points = min_points
        self.noise = noise


def windows(columns, centre, lower, upper):
    # knot k of line l is centre(l, 16k) less lower(l) to plus upper(l), for the knots that columns use
    knots = min(KNOTS, (columns - 1) // 16 + 2)
    limits = []
    for knot in range(knots):
        for line in range(LINES):
            middle = centre(line, 16 * knot)
            limits.append(make_limit_word(max(0, middle - lower(line)), min(0x7FFF, middle + upper(line))))
    return limits


def lines_of(columns, position, present=lambda line, column: True, peak=220, half=3):
    return [[Spot(position(line, column), peak, half) for line in range(LINES) if present(line, column)]
            for column in range(columns)]


def merge(*layers):
    merged = []
    for spots in zip(*layers):
        column = []
        for part in spots:
            column += part
        merged.append(sorted(column, key=lambda spot: spot.centre))
    return merged


# full rate: eight lines and eight further peaks in every column

def workload():
    random = Random(1)
    columns = 96

    def line(l, c):
        return PIXEL * (64 + 120 * l) + 3 * c

    frames = []
    for index in range(2):
        offsets = [0] * LINES
        further = []
        for c in range(columns):
            spots = []
            for l in range(LINES):
                offsets[l] = max(-28 * PIXEL, min(28 * PIXEL, offsets[l] + random.between(-80, 80)))
                spots.append(Spot(line(l, c) + 60 * PIXEL + offsets[l], 160, 3))
            further.append(spots)
        frames.append(SceneFrame(merge(lines_of(columns, line), further), blanking=2, gap=1))
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    return Scene("workload", 1, frames, limits)


# tilted surface, windows following the tilt

def tilted():
    columns = 112

    def nominal(l, c):
        return PIXEL * (60 + 40 * l) + 24 * c

    def position(l, c):
        if l == 5:
            return nominal(l, c) + (6 * PIXEL if c <= 50 else -6 * PIXEL)
        return nominal(l, c)

    def present(l, c):
        if l == 2:
            return not 41 <= c <= 55
        if l == 3:
            return c <= 40
        if l == 5:
            return c <= 50 or 60 <= c <= 100
        return True

    limits = windows(columns, nominal, lambda l: 12 * PIXEL, lambda l: 12 * PIXEL)

    # line 0 has a fixed upper bound and a lower bound rising at twice the tilt, so only the centre of
    # both bounds follows the tilt
    top = nominal(0, columns - 1) + 12 * PIXEL
    for knot in range(len(limits) // LINES):
        limits[LINES * knot] = make_limit_word(max(0, 2 * nominal(0, 16 * knot) - top), top)

    frame = SceneFrame(lines_of(columns, position, present))
    return Scene("tilted", 2, [frame], limits)


# a tilted line under a short line, constant windows

def case2_lines(columns):
    def position(l, c):
        return PIXEL * 440 - 40 * c if l == 3 else PIXEL * 400

    def present(l, c):
        return l == 3 or (l == 2 and c <= 11)

    bounds = [(40, 60), (100, 120), (385, 415), (310, 450), (600, 640), (700, 740), (800, 840), (900, 940)]
    limits = []
    for knot in range(min(KNOTS, (columns - 1) // 16 + 2)):
        for lower, upper in bounds:
            limits.append(make_limit_word(PIXEL * lower, PIXEL * upper))
    return lines_of(columns, position, present), limits


def case2():
    spots, limits = case2_lines(96)
    return Scene("case2", 3, [SceneFrame(spots)], limits)


# two equal frames of the first 20 columns of case2 with pix_fval low for one pixel clock between them.
# Without noise the two frames have the same pixels, so they make the same requests.

def frame_gap():
    spots, limits = case2_lines(20)
    frames = [SceneFrame(spots, gap=0), SceneFrame(spots)]
    return Scene("frame_gap", 17, frames, limits, noise=0)


# review case S2: a short line 60 pixels under a long tilted one, both starting in column 0, constant windows

def s2():
    columns = 64

    def position(l, c):
        return PIXEL * (200 + 3 * c) - 16 if l == 0 else PIXEL * (260 + 3 * c) - 16

    def present(l, c):
        return l == 0 or (l == 1 and c <= 12)

    bounds = [(4800, 14400), (7680, 10240)] + [(32767, 0)] * (LINES - 2)
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    frame = SceneFrame(lines_of(columns, position, present, half=2))
    return Scene("s2", 14, [frame], limits, link_window=0x80)


# review case S2 on a falling surface: a long line at 389 - 3c pixels in every column and a short line
# 60 pixels deeper in columns 51 to 63, constant windows

def s2_falling():
    columns = 64

    def position(l, c):
        return PIXEL * (389 - 3 * c) - 16 if l == 0 else PIXEL * (449 - 3 * c) - 16

    def present(l, c):
        return l == 0 or (l == 1 and c >= 51)

    bounds = [(4800, 14400), (7680, 10240)] + [(32767, 0)] * (LINES - 2)
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    frame = SceneFrame(lines_of(columns, position, present, half=2))
    return Scene("s2_falling", 15, [frame], limits, link_window=0x80)


# a steep start: a long line falling 10 pixels a column from 440 to 250 pixels in columns 0 to 19 and
# level after, a short line at 300 pixels in columns 40 to 63, constant windows

def steep_start():
    columns = 64

    def position(l, c):
        if l == 0:
            return PIXEL * (440 - 10 * min(c, 19)) - 16
        return PIXEL * 300 - 16

    def present(l, c):
        return l == 0 or (l == 1 and c >= 40)

    bounds = [(4800, 14400), (8960, 10240)] + [(32767, 0)] * (LINES - 2)
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    frame = SceneFrame(lines_of(columns, position, present, half=2))
    return Scene("steep_start", 16, [frame], limits, link_window=0x200)


# side pieces: a piece of a few columns just above the long line that joins it by a union. From the union on,
# the long line's peaks carry the side piece's label, whose own key and list place are not those of the
# fragment's root, so a short line that starts under the long line must still be placed and sorted after
# the root. Link window 32 pixels, constant windows.

def side_piece_scene(name, seed, positions, line_1):
    # positions(c): the runs of column c, a run at x covering pixels x - 2 to x + 1
    columns = 64
    bounds = [(4800, 14400), line_1] + [(32767, 0)] * (LINES - 2)
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    spots = [[Spot(PIXEL * x - 16, 220, 2) for x in sorted(positions(c))] for c in range(columns)]
    return Scene(name, seed, [SceneFrame(spots)], limits, link_window=0x400)


# steep_start's lines with a side piece at 210 pixels in column 25 and 224 pixels in columns 26 to 30

def side_piece_steep_positions(c):
    positions = [440 - 10 * min(c, 19)]
    if c == 25:
        positions.append(210)
    if 26 <= c <= 30:
        positions.append(224)
    if c >= 40:
        positions.append(300)
    return positions


def side_piece_steep():
    return side_piece_scene("side_piece_steep", 18, side_piece_steep_positions, (8960, 10240))


# s2_falling's lines with a side piece at 289 pixels in column 20 and 363 - 3c pixels in columns 21 to 29

def side_piece_falling():
    def positions(c):
        result = [389 - 3 * c]
        if c == 20:
            result.append(289)
        if 21 <= c <= 29:
            result.append(363 - 3 * c)
        if c >= 51:
            result.append(449 - 3 * c)
        return result

    return side_piece_scene("side_piece_falling", 19, positions, (7680, 10240))


# side_piece_steep with line 1's window as wide as line 0's

def side_piece_wide():
    return side_piece_scene("side_piece_wide", 20, side_piece_steep_positions, (4800, 14400))


# enclosures: a line F at 430 - 20c pixels in columns 0 to 9 forks in column 10 into branches at
# 230 - 20(c - 10) and 270 + 20(c - 10) pixels, level at 150 and 350 pixels from column 14. Both peaks of
# column 10 are within the link window of column 9's peak, so F is one fragment (label 0). A line X (label 1)
# lies between the branches, so only F and X may come in either order, and a third line (label 2) starts
# later beside them. Link window 32 pixels, constant windows.

WIDE = (3200, 14720)


def enclosure_scene(name, seed, positions, bounds):
    # positions(c): the runs of column c, a run at x covering pixels x - 2 to x + 1
    columns = 64
    bounds = list(bounds) + [(32767, 0)] * (LINES - len(bounds))
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    spots = [[Spot(PIXEL * x - 16, 220, 2) for x in sorted(positions(c))] for c in range(columns)]
    return Scene(name, seed, [SceneFrame(spots)], limits, link_window=0x400)


def fork_positions(c, upper_last):
    if c <= 9:
        return [430 - 20 * c]
    positions = [270 + 20 * min(c - 10, 4)]
    if c <= upper_last:
        positions.append(230 - 20 * min(c - 10, 4))
    return positions


# both branches to column 63, X at 250 pixels in columns 20 to 40, and Y at 400 pixels in columns 25 to 63,
# 50 pixels below the lower branch

def enclosure_below_positions(c):
    positions = fork_positions(c, 63)
    if 20 <= c <= 40:
        positions.append(250)
    if c >= 25:
        positions.append(400)
    return positions


def enclosure_below():
    return enclosure_scene("enclosure_below", 23, enclosure_below_positions, [WIDE, WIDE, (12160, 13440)])


def enclosure_below_wide():
    return enclosure_scene("enclosure_below_wide", 24, enclosure_below_positions, [WIDE] * 3)


# the upper branch ends at column 30, X at 250 pixels in columns 20 to 63, and Z at 300 pixels in columns 35
# to 63, between X and the lower branch

def enclosure_opened_positions(c):
    positions = fork_positions(c, 30)
    if c >= 20:
        positions.append(250)
    if c >= 35:
        positions.append(300)
    return positions


def enclosure_opened():
    return enclosure_scene("enclosure_opened", 25, enclosure_opened_positions, [(6400, 8960), (8960, 10240), WIDE])


def enclosure_opened_wide():
    return enclosure_scene("enclosure_opened_wide", 26, enclosure_opened_positions, [WIDE] * 3)


# node moves of the column end in three groups below a line S at 60 pixels in every column, which takes label 0
# and stays at the head of the list, so that every node that moves has a node before it. Link window 16 pixels,
# open windows, runs at least 24 pixels apart.
#   Nested forks: fork 0 (label 1) at 250 pixels in column 2 and fork 1 (label 2) at 250 pixels in column 5
#   split into branches 12 pixels a column above and below, to 48 and 24 pixels out; a line X (label 3) at 250
#   pixels from column 8. The upper branches end after column 11, so in column 12 both nodes move down past X,
#   fork 1's after fork 0's has left from right after it. All to column 40.
#   A fork P (label 4) at 450 pixels in column 10 splits into branches 12 pixels a column above and below, to 36
#   pixels out. From column 15 its upper branch is two runs 12 pixels above and below it (402 and 426 pixels);
#   the run at 402 ends after column 16, so in column 17 the run at 426 takes P's node where it is while the
#   lower branch below it has the same place. To column 30.
#   A fork R (label 5) at 800 pixels in column 20 splits into branches 12 pixels a column above and below, to 96
#   pixels out (704 and 896). A line W (label 6) lies between them at 812 pixels from column 28, and a line B
#   (label 7) at 788 pixels in columns 30 and 31. In column 32 a run at 800 pixels links to both and joins B
#   under W, and W goes on at 824 pixels, so W's node is held by its lower peak and the joined peak above it is
#   placed right after B's node. The joined peak rises to 764 pixels and W falls to 860 pixels, 12 pixels a
#   column, and a line C (label 8) starts between them at 812 pixels in column 36, linked after B. R's upper
#   branch and W end after column 39, so in column 40 R's node moves down to right after C, right before W's
#   node, and W's node moves up past C to right after B. To column 50.

def node_moves_positions(c):
    positions = [60]
    for level, start in enumerate((2, 5)):
        if c == start:
            positions.append(250)
        elif start < c <= 40:
            offset = min(24 * (2 - level), 12 * (c - start))
            if c <= 11:
                positions.append(250 - offset)
            positions.append(250 + offset)
    if 8 <= c <= 40:
        positions.append(250)
    if c == 10:
        positions.append(450)
    elif 10 < c <= 30:
        offset = min(36, 12 * (c - 10))
        if c <= 14:
            positions.append(450 - offset)
        else:
            positions += [402, 426] if c <= 16 else [426]
        positions.append(450 + offset)
    if c == 20:
        positions.append(800)
    elif 20 < c <= 50:
        offset = min(96, 12 * (c - 20))
        if c <= 39:
            positions.append(800 - offset)
        positions.append(800 + offset)
    if 28 <= c <= 31:
        positions.append(812)
    elif 32 <= c <= 39:
        positions.append(min(860, 824 + 12 * (c - 32)))
    if c in (30, 31):
        positions.append(788)
    elif 32 <= c <= 50:
        positions.append(max(764, 800 - 12 * (c - 32)))
    if 36 <= c <= 50:
        positions.append(812)
    return sorted(positions)


def node_moves():
    columns = 64
    spots = [[Spot(PIXEL * x - 16, 220, 2) for x in node_moves_positions(c)] for c in range(columns)]
    limits = [make_limit_word(0, 0x7FFF)] * (LINES * ((columns - 1) // 16 + 2))
    return Scene("node_moves", 27, [SceneFrame(spots)], limits, link_window=0x200)


# labels reused by the next frame. In frame 0 a side piece at 276 pixels in column 2 joins the line at 300
# pixels by a union in column 3 (labels 2 and 0), so the line's peaks carry label 2 with root 0. A second
# side piece at 276 and 270 pixels in columns 6 to 8 is then the frame's last allocation with a label below
# it, label 2. In frame 1 label 2 is a line of its own at 700 pixels. Its first union, of labels 3 and 4 in
# column 1, comes before any allocation with a label below and before the adds to label 2 from column 2 on.
# Link window 16 pixels, constant windows that do not overlap.

def label_reuse_positions(frame, c):
    if frame == 1:
        return [300, 500, 700] + ([862, 886] if c == 0 else [874])
    positions = [288 if c == 3 else 300, 500]
    if c in (2, 6):
        positions.append(276)
    if c in (7, 8):
        positions.append(270)
    return positions


def label_reuse():
    bounds = [(250, 350), (450, 550), (650, 750), (824, 924)]
    limits = [make_limit_word(PIXEL * lower, PIXEL * upper) for lower, upper in bounds]
    limits = (limits + [make_limit_word(0x7FFF, 0)] * (LINES - len(bounds))) * 2
    frames = []
    for frame, columns in enumerate((10, 12)):
        spots = [[Spot(PIXEL * x - 16, 220, 2) for x in sorted(label_reuse_positions(frame, c))]
                 for c in range(columns)]
        frames.append(SceneFrame(spots))
    return Scene("label_reuse", 22, frames, limits, link_window=0x200)


# deep peak registers: lines under runs that never link, 40 pixels apart and moved by 20 pixels in every odd
# column, so that the lines' peaks take high indices in the merge engine's peak registers. Link window 16
# pixels, constant windows, the lines that a scene does not name empty.

def runs_above(count, c):
    return [40 + 40 * index + 20 * (c % 2) for index in range(count)]


def deep_scene(name, seed, columns, positions, bounds):
    # positions(c): the runs of column c, a run at x covering pixels x - 2 to x + 1
    bounds = list(bounds) + [(32767, 0)] * (LINES - len(bounds))
    limits = [make_limit_word(PIXEL * lower, PIXEL * upper) for lower, upper in bounds]
    limits = limits * ((columns - 1) // 16 + 2)
    spots = [[Spot(PIXEL * x - 16, 220, 2) for x in sorted(positions(c))] for c in range(columns)]
    return Scene(name, seed, [SceneFrame(spots)], limits, link_window=0x200)


# a node that goes up to the joined peak: under `count` runs, a line B (label 0) at 626 pixels from column 0 and a
# newer line A (label 1) at 602 pixels from column 2 join at 614 pixels in column 6, so B's peak ends and its
# node goes up to the joined peak, which continues A's. A line C (label 2) at 654 pixels from column 10 is then
# linked right after B's node.

def node_up_positions(count, c):
    positions = runs_above(count, c) + ([614] if c >= 6 else [626])
    if 2 <= c <= 5:
        positions.append(602)
    if c >= 10:
        positions.append(654)
    return positions


def node_up():
    return deep_scene("node_up", 28, 24, lambda c: node_up_positions(7, c), [(590, 640), (645, 665)])


def node_up_deep():
    return deep_scene("node_up_deep", 29, 24, lambda c: node_up_positions(10, c), [(590, 640), (645, 665)])


# a union that leaves the later fragment no node: under ten runs, a line A (label 0) at 602 pixels from column 0
# and a newer line B (label 1) at 626 pixels from column 2 join at 614 pixels in column 6, where B's peak
# ends. A line D (label 2) at 500 pixels from column 10 has no labelled peak above it and goes into the list right
# before A's node.

def union_below_positions(c):
    positions = runs_above(10, c) + ([614] if c >= 6 else [602])
    if 2 <= c <= 5:
        positions.append(626)
    if c >= 10:
        positions.append(500)
    return positions


def union_below():
    return deep_scene("union_below", 30, 24, union_below_positions, [(490, 510), (590, 640)])


# each peak its own registers: under eleven runs, a line P (label 0) at 602 pixels and a line Q (label 1) at 702
# pixels in every column, and a line D (label 2) between them at 652 pixels from column 10, linked right after
# P's node.

def peak_sources_positions(c):
    positions = runs_above(11, c) + [602, 702]
    if c >= 10:
        positions.append(652)
    return positions


def peak_sources():
    return deep_scene("peak_sources", 31, 24, peak_sources_positions, [(590, 615), (640, 665), (690, 715)])


# a union that passes a line between the joined fragments' places: U at 150 pixels in every column, X at 300
# pixels in columns 0 to 9 and B at 600 pixels in columns 0 to 24 (labels 0 to 2). D (label 3) at 400 pixels
# from column 15 forks in column 20 into an upper branch at 390 pixels to column 63 and a lower one that falls
# 30 pixels a column from 430 to 550 pixels in column 24. In column 25 one run at 575 pixels links to the lower
# branch and to B, so D joins B, and that line goes on at 580 pixels to column 39. F (label 4) at 480 pixels
# from column 30 lies between D's upper branch and that line. X lies above B and U above all, so U, X and then
# B and F in either order must reach the pass.

def union_positions(c):
    positions = [150]
    if c <= 9:
        positions.append(300)
    if c <= 24:
        positions.append(600)
    if 15 <= c <= 19:
        positions.append(400)
    elif c >= 20:
        positions.append(390)
    if c == 20:
        positions.append(430)
    elif 21 <= c <= 24:
        positions.append(460 + 30 * (c - 21))
    if c == 25:
        positions.append(575)
    elif 26 <= c <= 39:
        positions.append(580)
    return positions


def union_passed_positions(c):
    return union_positions(c) + ([480] if c >= 30 else [])


def union_passed():
    return enclosure_scene("union_passed", 33, union_passed_positions,
                           [(3200, 6400), (8000, 11200), (11200, 20800), (11200, 20800)])


def union_passed_wide():
    return enclosure_scene("union_passed_wide", 34, union_passed_positions, [(3200, 20800)] * 4)


# union_passed 300 pixels lower, under five runs 80 pixels apart that move by 40 pixels in every odd column and
# never link, so that the lower branch of D is peak 7 when it joins B

def union_passed_deep_positions(c):
    runs = [30 + 80 * index + 40 * (c % 2) for index in range(5)]
    return runs + [position + 300 for position in union_passed_positions(c)]


def union_passed_deep():
    return enclosure_scene("union_passed_deep", 35, union_passed_deep_positions,
                           [(12800, 16000), (17600, 20800), (20800, 30400), (20800, 30400)])


# a line that starts between the branches of a fork: the lines of union_passed without F, and E (label 4) at 440
# pixels from column 23. In column 22 D's branches lie at 390 and 490 pixels, 50 pixels from E on either side,
# so E starts with no link to either. X lies above B in every column that they share, so X must reach the pass
# before B's line, which lies on both sides of E.

def union_forked_positions(c):
    return union_positions(c) + ([440] if c >= 23 else [])


def union_forked():
    return enclosure_scene("union_forked", 36, union_forked_positions,
                           [(3200, 6400), (8000, 11200), (11200, 20800), (11200, 20800)])


def union_forked_wide():
    return enclosure_scene("union_forked_wide", 37, union_forked_positions, [(3200, 20800)] * 4)


# isolated single-column reflections between the lines

def reflections():
    random = Random(4)
    columns = 64

    def line(l, c):
        return PIXEL * (64 + 120 * l) + 2 * c

    layer = []
    previous = [None] * LINES
    for c in range(columns):
        spots = []
        for l in range(LINES):
            while True:
                centre = line(l, c) + PIXEL * 60 + random.between(-20 * PIXEL, 20 * PIXEL)
                if previous[l] is None or abs(centre - previous[l]) > 6 * PIXEL:
                    break
            previous[l] = centre
            spots.append(Spot(centre, 180, 2))
        layer.append(spots)
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    frame = SceneFrame(merge(lines_of(columns, line), layer))
    return Scene("reflections", 4, [frame], limits)


# short noise fragments between the lines

def noise():
    random = Random(5)
    columns = 96

    def line(l, c):
        return PIXEL * (64 + 120 * l) + 4 * c

    def present(l, c):
        return not (l == 4 and 30 <= c <= 40)

    layer = [[] for c in range(columns)]
    for l in range(LINES):
        c = random.between(0, 4)
        while c < columns:
            length = random.between(2, 10)
            offset = random.between(42, 75) * PIXEL
            for k in range(c, min(columns, c + length)):
                offset += random.between(-24, 24)
                if l == 4 and 28 <= k <= 42:
                    continue
                layer[k].append(Spot(line(l, k) + offset, 150, 2))
            c += length + random.between(1, 6)
    for k in range(32, 39):
        layer[k].append(Spot(line(4, k) + 30 * PIXEL, 150, 2))
    limits = windows(columns, line, lambda l: 20 * PIXEL, lambda l: 50 * PIXEL)
    frame = SceneFrame(merge(lines_of(columns, line, present), layer))
    return Scene("noise", 5, [frame], limits, min_points=4)


# curved surface inside every window, its mean outside

def curved():
    columns = 128

    def bulge(c):
        return 40 * PIXEL * (4096 - (c - 64) * (c - 64)) // 4096

    def line(l, c):
        return PIXEL * (80 + 110 * l) + bulge(c)

    limits = windows(columns, line, lambda l: 5 * PIXEL, lambda l: 5 * PIXEL)
    frame = SceneFrame(lines_of(columns, line))
    return Scene("curved", 6, [frame], limits)


# peaks at the minimum spacing, each new peak within the link window of several previous ones

def dense():
    random = Random(7)
    columns = 64
    layer = []
    for c in range(columns):
        if c % 7 == 6:
            layer.append([])
            continue
        shift = random.between(-3 * PIXEL, 3 * PIXEL)
        layer.append([Spot(PIXEL * (100 + 26 * i) + shift + random.between(-8, 8), 200, 2)
                      for i in range(16)])
    limits = [make_limit_word(0, 0x7FFF)] * (LINES * min(KNOTS, (columns - 1) // 16 + 2))
    frame = SceneFrame(layer)
    return Scene("dense", 7, [frame], limits, link_window=48 * PIXEL)


# a sloping line over the last knot, whose window continues the slope of knots 62 to 63

def lastknot():
    columns = COLUMNS
    start = 992

    def middle(c):
        return PIXEL * 460 + 16 * (c - start)

    def position(l, c):
        if l == 0:
            return PIXEL * 2 + 16
        if l == 3:
            return middle(c)
        return PIXEL * 1016

    def present(l, c):
        return c >= start and l in (0, 3, 7)

    # only knots 62 and 63 are loaded, because no point lies in an earlier knot
    first_knot = 62
    limits = []
    for knot in range(first_knot, KNOTS):
        for l in range(LINES):
            lower, upper = PIXEL * (20 + 120 * l), PIXEL * (60 + 120 * l)
            if l == 0:
                lower, upper = (40, 200) if knot == 62 else (8, 200)
            if l == 3:
                centre = middle(16 * knot)
                lower, upper = centre - 3 * PIXEL, centre + 3 * PIXEL
            if l == 7:
                lower, upper = 32400, (32600 if knot == 62 else 32760)
            limits.append(make_limit_word(lower, upper))
    spots = lines_of(columns, position, present, half=2)
    frame = SceneFrame(spots)
    return Scene("lastknot", 8, [frame], limits, first_limit=LINES * first_knot)


# all 512 labels, then a held pair

def labels():
    columns = 80

    def line(l, c):
        return PIXEL * (80 + 120 * l)

    full = []
    for c in range(columns):
        base = 40 if (c // 2) % 2 == 0 else 70
        full.append([Spot(PIXEL * (base + 60 * i) + (c % 2) * 8, 200, 2) for i in range(16)])
    short = lines_of(2, line)
    after = lines_of(32, line)
    frames = [SceneFrame(full, gap=1), SceneFrame(short, gap=1), SceneFrame(lines_of(2, line), gap=0xFF),
              SceneFrame(after, wait_idle=True)]
    limits = windows(columns, lambda l, c: PIXEL * (85 + 120 * l), lambda l: 55 * PIXEL,
                     lambda l: 55 * PIXEL)
    return Scene("labels", 9, frames, limits, min_points=2)


# short frames of eight lines, for the runs that test resets, BIST, SPI and scan

def plain_lines(columns, tilt):
    def line(l, c):
        return PIXEL * (70 + 118 * l) + tilt * c
    return line


def resets():
    columns = 32
    line = plain_lines(columns, 5)
    frames = [SceneFrame(lines_of(columns, line), gap=0xFF),
              SceneFrame(lines_of(columns, line), gap=0xFF, cut=("rst", 8), wait_idle=True),
              SceneFrame(lines_of(columns, line), gap=0xFF, wait_idle=True),
              SceneFrame(lines_of(columns, line), gap=0xFF, cut=("pixel", 8), wait_idle=True),
              SceneFrame(lines_of(columns, line), gap=0xFF, wait_idle=True),
              SceneFrame(lines_of(columns, line), gap=0xFF, cut=("core", 8), wait_idle=True),
              SceneFrame(lines_of(columns, line), wait_idle=True)]
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    return Scene("resets", 10, frames, limits)


# dense columns cut by the core-datapath soft reset while the linker and merge engine work on them. Each cut
# frame ends in line 3, and the frame after it must come out whole. Each column has sixteen peaks 26 pixels
# apart with a link window of 48 pixels, as in dense, so every column after the first makes adds and unions.
MERGE_CUTS = 6


def merge_reset():
    random = Random(8)

    def dense_columns(count):
        layer = []
        for c in range(count):
            shift = random.between(-3 * PIXEL, 3 * PIXEL)
            layer.append([Spot(PIXEL * (100 + 26 * i) + shift + random.between(-8, 8), 200, 2) for i in range(16)])
        return layer

    frames = []
    for cut in range(MERGE_CUTS):
        frames.append(SceneFrame(dense_columns(5), gap=0xFF, cut=("core", 3), wait_idle=True))
        frames.append(SceneFrame(dense_columns(6), gap=0xFF, wait_idle=True))
    limits = [make_limit_word(0, 0x7FFF)] * (LINES * 2)
    return Scene("merge_reset", 32, frames, limits, link_window=48 * PIXEL)


def bist():
    columns = 32
    line = plain_lines(columns, -4)
    frames = [SceneFrame(lines_of(columns, line), gap=0xFF),
              SceneFrame(lines_of(columns, line), wait_idle=True, reset_before="core")]
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    return Scene("bist", 11, frames, limits)


def spi():
    columns = 32
    line = plain_lines(columns, 7)
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    return Scene("spi", 12, [SceneFrame(lines_of(columns, line))], limits)


def shift():
    columns = 32
    line = plain_lines(columns, -6)
    limits = windows(columns, line, lambda l: 10 * PIXEL, lambda l: 10 * PIXEL)
    return Scene("shift", 13, [SceneFrame(lines_of(columns, line))], limits)


# the heaviest columns known for the link and merge budget, at any number of peaks, with runs of three
# pixels, a link window of 16 pixels and open windows. In the first frame runs start at pixels 30 + 26k, and
# the columns come in groups of four: no run, a run at the last place only, a run at every place, and a run
# at each midpoint between two places. Each midpoint lies within the link window of both places beside it,
# so the fourth column allocates a label for every peak of the third and joins each neighbouring pair.
# The second frame makes the most node moves that one column can, (PEAKS - 1) / 2, in forks nested around
# pixel 500. Fork f (from 0) is one run at 500 in column 1 + 3f, and splits in the next column into branches
# 12 pixels above and below it, both within the link window, so both carry its label and the upper one holds
# its node. The branches move apart by 12 pixels a column to 24(levels - f) pixels out, levels being the
# number of forks, and each fork starts when the branches around it are 24 pixels out, beyond the link
# window. A line X starts at 500 three columns after the last fork and gets a label of its own in the next
# column. Two columns later every upper branch ends, so each fork's node moves down past X and the lower
# branches inside it. A short line at pixel 240 in columns 0 to 3 comes first in the list, so that the outer
# fork's node also has a node before it.

def column_budget(peaks):
    columns = 64

    def spot(first):
        return Spot(PIXEL * (first + 1), 200, 2)

    places = [spot(30 + 26 * k) for k in range(peaks)]
    midpoints = [spot(30 + 26 * k + 13) for k in range(peaks - 1)]
    group = [[], places[-1:], places, midpoints]
    spots = [list(group[c % 4]) for c in range(columns)]

    levels = (peaks - 1) // 2
    centre = 500
    forks = [1 + 3 * level for level in range(levels)]
    inner = 1 + 3 * levels
    upper_end = inner + 2
    nested = []
    for c in range(columns):
        firsts = [centre - 260] if c <= 3 else []
        for level, start in enumerate(forks):
            if c == start:
                firsts.append(centre)
            elif c > start:
                offset = min(24 * (levels - level), 12 * (c - start))
                if c < upper_end:
                    firsts.append(centre - offset)
                firsts.append(centre + offset)
        if c >= inner:
            firsts.append(centre)
        nested.append([spot(first) for first in sorted(firsts)])

    limits = [make_limit_word(0, 0x7FFF)] * (LINES * min(KNOTS, (columns - 1) // 16 + 2))
    return Scene("column_budget", 21, [SceneFrame(spots), SceneFrame(nested)], limits, link_window=0x200,
                 peaks=peaks)


# Two frames of the order check's forks generator (seeds 59 and 216), with runs kept 26 pixels apart and every
# window open: lines start, end and fork in every column, and nodes that move up carry ended nodes, with
# changes between the chains of nodes kept and nodes carried.

def forks_walk():
    import order_check
    frames = []
    for seed in (59, 216):
        spots = []
        for depths in order_check.frame("forks", seed)[0]:
            kept = []
            for depth in depths:
                x = depth / 32.0
                if 8 < x < 1010 and (not kept or x - kept[-1] >= 26):
                    kept.append(x)
            spots.append([Spot(int(PIXEL * x) - 16, 220, 2) for x in kept])
        frames.append(SceneFrame(spots))
    limits = [make_limit_word(0, 0x7FFF)] * (LINES * KNOTS)
    return Scene("forks_walk", 38, frames, limits, link_window=0x400)


# A column whose move walks many nodes for the carry: the lines of union_forked with B's line at 580 pixels on
# to column 27 + 3 * pieces, and as many two-column pieces at 510 pixels between E and that line from column
# 27, one every three columns. Each piece ends between E and B's line, so when B's node moves up to D's upper
# branch past E after B's line ends, the walk reads E's node, the pieces and X. The lines fall in open
# windows on lines 0 to 3.

def column_walk(pieces):
    last = 27 + 3 * pieces

    def positions(c):
        found = union_forked_positions(c)
        if 40 <= c <= last:
            found.append(580)
        if 0 <= c - 27 < 3 * pieces and (c - 27) % 3 < 2:
            found.append(510)
        return found

    bounds = [(3200, 20800)] * 4 + [(32767, 0)] * (LINES - 4)
    limits = [make_limit_word(lower, upper) for knot in range(KNOTS) for lower, upper in bounds]
    spots = [[Spot(PIXEL * x - 16, 220, 2) for x in sorted(positions(c))] for c in range(last + 8)]
    return Scene("column_walk", 50, [SceneFrame(spots)], limits, link_window=0x400)

SCENES = [workload, tilted, case2, s2, s2_falling, steep_start, side_piece_steep, side_piece_falling, side_piece_wide,
          enclosure_below, enclosure_below_wide, enclosure_opened, enclosure_opened_wide, node_moves, label_reuse,
          node_up, node_up_deep, union_below, peak_sources, union_passed, union_passed_wide,
          union_passed_deep, union_forked, union_forked_wide, forks_walk, reflections, noise,
          curved, dense, lastknot, labels, resets, merge_reset, bist, spi, shift, frame_gap]

# made at any PEAKS for the column budget check, never committed
BUDGET_SCENES = [column_budget]

# made with any number of pieces for the cycles of the carry's walk, never committed
WALK_SCENES = [column_walk]
