#!/usr/bin/env python3
"""Writes the top-level testbench vectors in tests/cases from the reference model."""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mser_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tests/make_cases.py"
TILE = 32
SEED = 20240611

# Register order of the write mask, bit 0 first
REGISTERS = ["enable", "delta", "min_area", "max_area", "max_variation"]
DEFAULTS = [1, 5, 16, 512, 64]

# Events
NO_EVENT, CORE_RESET, APB_RESET, BOTH_RESETS, ENABLE_HOLD, ENABLE_IDLE = range(6)

# Reset length code for an APB reset pulse shorter than a pclk cycle
SHORT_PULSE = 255

# Configuration write modes
NO_WRITE, WRITE_BEFORE, WRITE_DURING_LOAD, WRITE_DURING_PREVIOUS = range(4)

# Descriptors that the queue holds
QUEUE_DESCRIPTORS = 8


class Step:
    """One tile of a run, with its configuration and what the bench does around it."""

    def __init__(self, pixels, name, options):
        self.pixels = pixels
        self.name = name
        self.config = None
        self.previous = None
        self.serial = options.pop("serial", False)
        self.write = NO_WRITE
        self.write_mask = 0
        self.write_beat = options.pop("write_beat", 0)
        self.framing_beat = options.pop("framing_beat", None)
        self.status = options.pop("status", None)
        self.counts = options.pop("counts", False)
        self.event = options.pop("event", NO_EVENT)
        self.event_beat = options.pop("event_beat", 0)
        self.event_after_output = options.pop("event_after_output", False)
        self.length = options.pop("length", 0)
        self.write_in_reset = options.pop("write_in_reset", False)
        self.gaps = options.pop("gaps", 0)
        self.stalls = options.pop("stalls", 0)
        self.hold = options.pop("hold", 0)
        self.overlap = options.pop("overlap", False)
        self.ties = options.pop("ties", False)
        assert not options, options
        self.segment_start = False
        self.tile_count = 0
        self.region_count = 0
        self.regions = 0
        self.cycles = 0
        self.trailer = 0


class Run:
    """Builds the steps of one run and keeps the APB registers as the bench will leave them."""

    def __init__(self, name):
        self.name = name
        self.steps = []
        self.registers = list(DEFAULTS)
        self.tie_birth = 0
        self.new_segment = True

    def tile(self, pixels, name, writes=None, write=WRITE_BEFORE, **options):
        step = Step(pixels, name, options)
        step.previous = list(self.registers)
        if self.steps and (self.steps[-1].status is not None or self.steps[-1].counts):
            step.serial = True
        if self.steps and self.steps[-1].event == ENABLE_HOLD:
            # the bench offers this tile while the loader is held
            assert not step.serial and not writes and step.event == NO_EVENT
        if writes:
            assert step.event not in (APB_RESET, BOTH_RESETS)
            step.write = write
            # an overlapped write lands while flood still works on the previous tile
            step.serial = step.serial or not step.overlap
            assert not step.overlap or (write == WRITE_DURING_LOAD and step.write_beat > 0)
            for register, value in writes.items():
                if register == "tie_birth":
                    step.write_mask |= 1
                    self.tie_birth = value
                    continue
                bit = REGISTERS.index(register)
                step.write_mask |= 1 << bit
                self.registers[bit] = value
        if step.event in (APB_RESET, BOTH_RESETS, ENABLE_HOLD, ENABLE_IDLE):
            step.serial = True
        if step.event in (APB_RESET, BOTH_RESETS):
            self.registers = list(DEFAULTS)
            self.tie_birth = 0
        assert not (step.overlap and step.serial)
        step.config = mser_model.Config(*self.registers, tie_birth=self.tie_birth)
        step.segment_start = self.new_segment
        self.new_segment = step.event in (CORE_RESET, BOTH_RESETS)
        self.steps.append(step)
        return step


# Tile makers

def clip(value):
    return max(0, min(255, int(round(value))))


def flat(gray):
    return [gray] * (TILE * TILE)


def ramp():
    return [x + y for y in range(TILE) for x in range(TILE)]


def natural(rng):
    angle = rng.uniform(0, 2 * math.pi)
    slope = rng.uniform(0.5, 3.0)
    base = rng.uniform(60, 190)
    blobs = []
    for _ in range(rng.randint(3, 7)):
        blobs.append((rng.uniform(0, 31), rng.uniform(0, 31), rng.uniform(1.5, 5.0),
                      rng.choice([-1, 1]) * rng.uniform(40, 110)))
    pixels = []
    for y in range(TILE):
        for x in range(TILE):
            value = base + slope * ((x - 15.5) * math.cos(angle) + (y - 15.5) * math.sin(angle))
            for blob_x, blob_y, radius, height in blobs:
                distance = (x - blob_x) ** 2 + (y - blob_y) ** 2
                value += height * math.exp(-distance / (2 * radius * radius))
            value += rng.gauss(0, 3)
            pixels.append(clip(value))
    return pixels


GLYPHS = {
    "E": ["#####", "#....", "#....", "####.", "#....", "#....", "#####"],
    "H": ["#...#", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"],
    "L": ["#....", "#....", "#....", "#....", "#....", "#....", "#####"],
    "T": ["#####", "..#..", "..#..", "..#..", "..#..", "..#..", "..#.."],
    "U": ["#...#", "#...#", "#...#", "#...#", "#...#", "#...#", "#####"],
    "C": ["#####", "#....", "#....", "#....", "#....", "#....", "#####"],
    "O": ["#####", "#...#", "#...#", "#...#", "#...#", "#...#", "#####"],
    "F": ["#####", "#....", "#....", "####.", "#....", "#....", "#...."],
    "P": ["#####", "#...#", "#...#", "#####", "#....", "#....", "#...."],
    "S": ["#####", "#....", "#....", "#####", "....#", "....#", "#####"],
    "I": ["#####", "..#..", "..#..", "..#..", "..#..", "..#..", "#####"],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
}


def text(rng, words, ink=40, paper=210, noise=0):
    pixels = [paper] * (TILE * TILE)
    for row, word in enumerate(words):
        top = 2 + 10 * row
        for column, letter in enumerate(word):
            left = 1 + 6 * column
            for dy, line in enumerate(GLYPHS[letter]):
                for dx, mark in enumerate(line):
                    if mark == "#":
                        pixels[(top + dy) * TILE + left + dx] = ink
    if noise:
        pixels = [clip(value + rng.randint(-noise, noise)) for value in pixels]
    return pixels


def checkerboard(dark=0, light=255):
    return [dark if (x + y) % 2 == 0 else light for y in range(TILE) for x in range(TILE)]


def paint(pixels, left, top, width, height, gray):
    for y in range(top, top + height):
        for x in range(left, left + width):
            pixels[y * TILE + x] = gray


def square_on_background():
    pixels = flat(200)
    paint(pixels, 11, 11, 10, 10, 50)
    return pixels


def edge_stroke():
    pixels = flat(200)
    paint(pixels, 31, 6, 1, 20, 50)
    pixels[15 * TILE + 30] = 50
    return pixels


def dot_grid(size, pitch, count, gray=50, background=200, origin=1):
    pixels = flat(background)
    for row in range(count):
        for column in range(count):
            paint(pixels, origin + pitch * column, origin + pitch * row, size, size, gray)
    return pixels


def threshold_features():
    # Four dark features on 200, each reported or not according to one or two
    # configuration fields: 20 pixels at 40, 30 at 80 inside 56 at 86, 40 at
    # 100 growing to 48 at 107 and 56 at 109, and 288 at 60
    pixels = flat(200)
    paint(pixels, 1, 1, 5, 4, 40)
    paint(pixels, 7, 0, 8, 7, 86)
    paint(pixels, 8, 1, 6, 5, 80)
    paint(pixels, 17, 1, 8, 5, 100)
    paint(pixels, 17, 6, 8, 1, 107)
    paint(pixels, 17, 7, 8, 1, 109)
    paint(pixels, 2, 10, 16, 18, 60)
    return pixels


def five_levels():
    # 20 blobs of 4x4; blob k is touched by two pixels at level 100 + k // 4
    pixels = flat(200)
    for k in range(20):
        left = 1 + 6 * (k % 5)
        top = 1 + 6 * (k // 5)
        paint(pixels, left, top, 4, 4, 30)
        pixels[top * TILE + left + 4] = 100 + k // 4
        pixels[(top + 2) * TILE + left + 4] = 100 + k // 4
    return pixels


def three_way_join():
    # Pixel (5,5) joins A through its left and down neighbours and B through its up neighbour
    pixels = flat(200)
    paint(pixels, 1, 5, 4, 5, 40)
    paint(pixels, 5, 6, 4, 4, 40)
    paint(pixels, 5, 1, 4, 4, 60)
    pixels[5 * TILE + 5] = 80
    # the same shape at equal gray, and mirrored, in the lower half
    paint(pixels, 17, 21, 4, 5, 40)
    paint(pixels, 21, 22, 4, 4, 40)
    paint(pixels, 21, 17, 4, 4, 40)
    pixels[21 * TILE + 21] = 41
    paint(pixels, 5, 21, 4, 5, 70)
    paint(pixels, 1, 22, 4, 4, 70)
    paint(pixels, 1, 17, 4, 4, 65)
    pixels[21 * TILE + 4] = 90
    return pixels


def last_pixel_joins():
    # Each square's last raster pixel is the last pixel of its level and joins the square
    pixels = flat(200)
    paint(pixels, 2, 2, 5, 5, 50)
    pixels[2 * TILE + 7] = 51
    pixels[4 * TILE + 7] = 52
    pixels[6 * TILE + 7] = 60
    paint(pixels, 12, 2, 5, 5, 70)
    pixels[7 * TILE + 14] = 76
    paint(pixels, 22, 2, 6, 6, 90)
    pixels[8 * TILE + 27] = 91
    pixels[9 * TILE + 27] = 97
    paint(pixels, 2, 14, 4, 4, 110)
    paint(pixels, 6, 14, 1, 4, 111)
    pixels[18 * TILE + 6] = 120
    return pixels


def union_after_close():
    # Strip X grows one pixel a level (40..45), then loses a union to square Y at level 46
    pixels = flat(200)
    paint(pixels, 2, 2, 8, 8, 30)
    for step in range(6):
        paint(pixels, 12 + step, 4, 1, 3, 40 + step)
    paint(pixels, 10, 4, 2, 1, 46)
    # a second pair where the growing side is larger and wins the union
    paint(pixels, 2, 16, 3, 3, 30)
    for step in range(8):
        paint(pixels, 7 + step, 15, 1, 5, 40 + step)
    pixels[16 * TILE + 5] = 48
    pixels[16 * TILE + 6] = 48
    return pixels


def consecutive_growth():
    # A snake whose gray rises by one per pixel, and a cone of rings
    pixels = flat(220)
    gray = 20
    for y in range(1, 9, 2):
        columns = range(1, 31) if (y // 2) % 2 == 0 else range(30, 0, -1)
        for x in columns:
            pixels[y * TILE + x] = min(gray, 200)
            gray += 1
        if y + 1 < 9:
            edge = 30 if (y // 2) % 2 == 0 else 1
            pixels[(y + 1) * TILE + edge] = min(gray, 200)
            gray += 1
    for y in range(12, 32):
        for x in range(0, 20):
            distance = math.sqrt((x - 9.5) ** 2 + (y - 21.5) ** 2)
            pixels[y * TILE + x] = clip(30 + 9 * distance)
    return pixels


def released_while_flagged(a_left):
    # 64 blobs touched at level 100; at 101 blob A loses a union to the wider B
    # while the drain of level 100 is still running, and level 102 waits for it
    pixels = flat(200)
    for row in range(8):
        for column in range(8):
            paint(pixels, 4 * column, 4 * row, 2, 2, 30)
            pixels[(4 * row + 2) * TILE + 4 * column] = 100
    paint(pixels, a_left + 3, 0, 1, 2, 30)
    pixels[a_left + 2] = 101
    pixels[TILE * TILE - 1] = 102
    return pixels


def checker_dots(pixels, count, width, gray=30):
    # isolated dots, one record each, taken in raster order
    placed = 0
    for y in range(TILE):
        for x in range(width):
            if placed < count and (x + y) % 2 == 0:
                pixels[y * TILE + x] = gray
                placed += 1


def released_late():
    # The same union as above with A as record 221, behind 218 dots that no
    # pixel touches, and 28 blobs touched at level 100
    pixels = flat(200)
    checker_dots(pixels, 218, TILE)
    for top in range(16, TILE, 4):
        for left in range(0, TILE, 4):
            paint(pixels, left, top, 2, 2, 30)
            pixels[(top + 2) * TILE + left] = 100
    paint(pixels, 15, 16, 1, 2, 30)
    pixels[16 * TILE + 14] = 101
    pixels[TILE * TILE - 1] = 102
    return pixels


def challenger_late(below):
    # The loser C is record 174, with the given number of touched records
    # just below it and dots touched at level 100 above it
    pixels = flat(200)
    checker_dots(pixels, 174 - below, 28)
    for k in range(below):
        pixels[16 * TILE + 3 * k] = 30
        pixels[17 * TILE + 3 * k] = 100
    paint(pixels, 27, 16, 2, 1, 30)
    pixels[17 * TILE + 27] = 100
    for y in range(19, TILE, 3):
        for x in range(0, 25, 3):
            pixels[y * TILE + x] = 30
            pixels[y * TILE + x + 1] = 100
    paint(pixels, 30, 0, 2, TILE, 100)
    pixels[16 * TILE + 29] = 101
    pixels[31 * TILE + 29] = 102
    return pixels


def challenger_released():
    # Dots at 30 give records 0 to 99, with C (a 2x1 bar in row 0) as record 9.
    # Bar S is born at 100 and held by flood when the pixel at 101 joins C to it,
    # so C loses the union while records 58 and up wait in the closed set.
    pixels = flat(200)
    record = 0
    for y in range(0, TILE, 3):
        for x in range(0, 25, 3):
            pixels[y * TILE + x] = 30
            if record >= 58:
                pixels[y * TILE + x + 1] = 100
            record += 1
            if record == 9:
                record += 1
    paint(pixels, 27, 0, 2, 1, 30)
    pixels[TILE + 27] = 100
    paint(pixels, 30, 0, 2, TILE, 100)
    pixels[29] = 101
    pixels[31 * TILE + 29] = 102
    return pixels


def survivor_released_held():
    # Bands of dots at 30 (even columns, odd columns, an empty row) give one
    # record each in raster order. In each case pixel P at L+1 joins the dot
    # above it, a 3-pixel bar on its left, which wins and frees the survivor,
    # and a touched dot on its right, whose read holds that dot in the drain.
    # Three records drain first, so the target (150 at L=100, 231 at L=110) is
    # the only record that the drain can take in the cycle the survivor is
    # freed. A tail of touched records above it keeps the close of L+2 waiting
    # on the drain, so a lost drain cycle shows in the tile's cycle count.
    pixels = flat(200)
    for band in range(8):
        for x in range(0, TILE, 2):
            pixels[3 * band * TILE + x] = 30
            pixels[(3 * band + 1) * TILE + x + 1] = 30
    for top in (15, 21):
        pixels[top * TILE + 2] = 200
        paint(pixels, 1, top + 1, 3, 1, 30)

    # L = 100, record 150 is the dot at x = 13, y = 13
    for x in (1, 5, 9):
        pixels[2 * TILE + x] = 100
    pixels[14 * TILE + 13] = 100
    pixels[17 * TILE + 5] = 100
    for x in range(8, TILE, 4):
        pixels[17 * TILE + x] = 100
    for x in (7, 11):
        pixels[20 * TILE + x] = 100
    pixels[16 * TILE + 4] = 101
    pixels[28 * TILE + 3] = 102

    # L = 110, record 231 is the dot at x = 20, y = 21
    for x in (1, 5, 9):
        pixels[5 * TILE + x] = 110
    pixels[20 * TILE + 20] = 110
    for x in range(5, TILE, 2):
        pixels[23 * TILE + x] = 110
    pixels[22 * TILE + 4] = 111
    pixels[28 * TILE + 9] = 112
    return pixels


def overflow_older():
    # With every record in use, pixel r at 2g+2 joins the dot above it, and
    # its left neighbour p, which overflowed two merges earlier, must not count
    pixels = flat(255)
    checker_dots(pixels, 256, TILE, gray=0)
    for group in range(8):
        pixels[16 * TILE + 4 * group] = 2 * group + 1
        pixels[20 * TILE + 4 * group + 2] = 2 * group + 1
        pixels[16 * TILE + 4 * group + 1] = 2 * group + 2
    return pixels


def overflow_pairs():
    # 256 isolated pixels at 0 take every record, then each pair at 1 has its
    # right pixel taken while the left one, which overflows, is still in flight
    pixels = flat(255)
    checker_dots(pixels, 256, TILE, gray=0)
    for y in range(17, TILE, 2):
        for x in range(0, TILE - 1, 3):
            pixels[y * TILE + x] = 1
            pixels[y * TILE + x + 1] = 1
    return pixels


def overflow_beside_reads():
    # The 257th pixel at 0 overflows in the cycle in which q at 1, between four
    # dots, enters the find stage. That merge cycle writes no parent entry, so
    # two of q's four reads go out at once
    pixels = flat(255)
    checker_dots(pixels, 256, TILE, gray=0)
    pixels[20 * TILE + 20] = 0
    pixels[6 * TILE + 5] = 1
    return pixels


# Area ties. In each case pixel P joins two components of equal area, where
# the survivor's area counts P. The later touch Q within delta levels reports
# the union only when the winner brings a long plateau (plen 7), so with
# max_variation 160 the tie's outcome shows in the descriptors. In the bright
# pass equal grays go in falling pixel order, so those cases are mirrored.

def newborn_tie(pixels, x, y, size, older, gray, bright):
    # B is born at P's level just before P, the older A hangs below P
    direction = -1 if bright else 1
    for step in range(1, size):
        pixels[y * TILE + x - direction * step] = gray
    pixels[y * TILE + x] = gray
    for step in range(size):
        pixels[(y + 1 + step) * TILE + x] = older
    pixels[(y + 1 + size) * TILE + x] = gray + 2 * direction


def grown_tie(pixels, x, y, size, born, grown, gray, bright):
    # A and B are born together, A grows two levels before P and is the survivor
    direction = -1 if bright else 1
    for step in range(1, size + 3):
        pixels[y * TILE + x - direction * step] = born
    pixels[y * TILE + x] = gray
    for step in range(size):
        pixels[(y + 1 + step) * TILE + x] = born
    pixels[(y + 1 + size) * TILE + x] = grown
    pixels[(y + 2 + size) * TILE + x] = gray + 2 * direction


def apart_tie_dark(pixels, x, y, size, older, gray, grown=None):
    # A lone pixel C at P's level is the survivor, so B above P is read first
    # and holds P. B is newborn, or born with A when A grows two levels early.
    bar = older if grown else gray
    for column in range(x - size + 1, x + 1):
        pixels[y * TILE + column] = bar
    pixels[y * TILE + x + 2] = gray
    pixels[(y + 1) * TILE + x] = gray
    column_size = size if grown else size + 1
    for step in range(column_size):
        pixels[(y + 2 + step) * TILE + x] = older
    bottom = y + 2 + column_size
    if grown:
        pixels[bottom * TILE + x] = grown
        bottom += 1
    pixels[bottom * TILE + x] = gray + 2


def apart_tie_bright(pixels, x, y, size, older, gray, grown=None):
    # The same in the bright pass. A reaches left of P and then down past B,
    # so that its root pixel is the later one.
    bar = older if grown else gray
    for column in range(x, x + size):
        pixels[y * TILE + column] = bar
    pixels[y * TILE + x - 5] = gray
    pixels[(y - 1) * TILE + x] = gray
    for column in (x - 1, x - 2, x - 3):
        pixels[(y - 1) * TILE + column] = older
    column_size = size - 5 if grown else size - 4
    for step in range(column_size):
        pixels[(y + step) * TILE + x - 3] = older
    bottom = y + column_size
    if grown:
        pixels[bottom * TILE + x - 3] = grown
        bottom += 1
    pixels[bottom * TILE + x - 3] = gray - 2


def joined_ties():
    pixels = flat(128)
    newborn_tie(pixels, 10, 1, 10, 40, 60, False)
    newborn_tie(pixels, 21, 1, 10, 240, 230, True)
    grown_tie(pixels, 11, 16, 8, 40, 48, 50, False)
    grown_tie(pixels, 20, 16, 8, 215, 207, 205, True)
    return pixels


def apart_ties():
    pixels = flat(128)
    apart_tie_dark(pixels, 10, 1, 9, 30, 70)
    apart_tie_bright(pixels, 20, 2, 10, 245, 220)
    apart_tie_dark(pixels, 10, 17, 8, 35, 80, grown=78)
    apart_tie_bright(pixels, 20, 18, 10, 200, 176, grown=178)
    return pixels


def late_ties():
    # A dark half at 10 delays the dark ties to about cycle 780 of the tile,
    # after an overlapped write to the next tile has landed
    pixels = flat(128)
    for y in range(TILE):
        paint(pixels, 0, y, 16, 1, 10)
    newborn_tie(pixels, 2, 1, 10, 240, 230, True)
    grown_tie(pixels, 2, 16, 8, 215, 207, 205, True)
    newborn_tie(pixels, 27, 1, 10, 40, 60, False)
    grown_tie(pixels, 29, 16, 8, 40, 48, 50, False)
    return pixels


# Model runs

def chains_of(steps):
    chains = []
    for index, step in enumerate(steps):
        if step.segment_start or step.serial or not chains:
            chains.append([])
        chains[-1].append(index)
    return chains


def split_tiles(beats):
    tiles = [[]]
    for last, data in beats:
        tiles[-1].append((last, data))
        if last:
            tiles.append([])
    return tiles[:-1]


def model_run(run):
    """Expected beats of every step; each chain of back-to-back tiles starts from an idle core."""
    steps = run.steps
    beats_of = {}
    intervals = []
    for chain in chains_of(steps):
        result = mser_model.run_tiles([steps[index].pixels for index in chain],
                                      [steps[index].config for index in chain])
        per_tile = split_tiles(result.beats)
        assert len(per_tile) == len(chain)
        for position, index in enumerate(chain):
            beats_of[index] = per_tile[position]
            steps[index].cycles = result.cycles[position]
        intervals.append(result.interval)
    lines = []
    tile_number = 0
    regions_total = 0
    for index, step in enumerate(steps):
        if step.segment_start:
            tile_number = 0
            regions_total = 0
        masked = any(other.stalls or other.hold for other in steps[max(0, index - 2):index + 3])
        for position, (last, data) in enumerate(beats_of[index]):
            flags = 0
            if last:
                data = renumber(data, tile_number)
                step.trailer = data
                if masked:
                    flags |= 1
            if position == 0 and step.segment_start:
                flags |= 2
            lines.append((flags << 65) | (last << 64) | data)
        step.regions = (len(beats_of[index]) - 1) // 2
        tile_number += 1
        regions_total += step.regions
        step.tile_count = tile_number & 0xFFFF
        step.region_count = regions_total & 0xFFFF
    return lines, beats_of, intervals


def renumber(trailer, tile_number):
    mask = 0xFFFF << 44
    return (trailer & ~mask) | ((tile_number & 0xFFFF) << 44)


# Files

def pack_step(step):
    config = step.config
    line = config.delta & 0xFF
    line |= (config.min_area & 0x7FF) << 8
    line |= (config.max_area & 0x7FF) << 19
    line |= (config.max_variation & 0xFF) << 30
    line |= (config.enable & 1) << 38
    line |= int(step.serial) << 39
    line |= step.write << 40
    line |= step.write_mask << 42
    line |= int(step.framing_beat is not None) << 47
    line |= int(step.status is not None) << 48
    line |= (step.status or 0) << 49
    line |= int(step.counts) << 51
    line |= step.event << 52
    line |= step.gaps << 56
    line |= step.stalls << 64
    line |= int(step.segment_start) << 72
    line |= int(step.event_after_output) << 73
    line |= step.write_beat << 80
    line |= step.event_beat << 88
    line |= (step.framing_beat or 0) << 96
    line |= step.tile_count << 104
    line |= step.region_count << 120
    line |= int(step.write_in_reset) << 74
    line |= step.hold << 75
    line |= step.length << 136
    line |= (config.tie_birth & 1) << 144
    return line


def write_run(run):
    lines, beats_of, intervals = model_run(run)
    header = "// generated by %s for the %s run" % (GENERATOR, run.name)
    with open(os.path.join(CASES, run.name + "_tiles.hex"), "w") as handle:
        handle.write(header + ", 256 beats a tile\n")
        for step in run.steps:
            for beat in range(256):
                word = 0
                for lane in range(4):
                    word |= step.pixels[4 * beat + lane] << (8 * lane)
                handle.write("%08x\n" % word)
    packed = [pack_step(step) for step in run.steps]
    digits = 37 if any(line >> 144 for line in packed) else 36
    with open(os.path.join(CASES, run.name + "_cfg.hex"), "w") as handle:
        handle.write(header + ", one line a tile\n")
        for line in packed:
            handle.write("%0*x\n" % (digits, line))
    with open(os.path.join(CASES, run.name + "_expect.hex"), "w") as handle:
        handle.write(header + ", {flags, last, data} a beat\n")
        for line in lines:
            handle.write("%017x\n" % line)
    return lines, beats_of, intervals


# Checks of the model's answers on the review cases

def regions(beats):
    found = []
    for position in range(0, len(beats) - 1, 2):
        first = beats[position][1]
        second = beats[position + 1][1]
        found.append({
            "polarity": (first >> 59) & 1,
            "gray": (first >> 51) & 0xFF,
            "area": (first >> 40) & 0x7FF,
            "cx": ((first >> 17) & 0x1FFFF) / 4096.0,
            "cy": (first & 0x1FFFF) / 4096.0,
            "var_x": ((second >> 43) & 0x1FFFFF) / 4096.0,
            "var_y": ((second >> 22) & 0x1FFFFF) / 4096.0,
        })
    return found


FAILED_CHECKS = []


def check(condition, text):
    print("  %s: %s" % ("ok" if condition else "FAILED", text))
    if not condition:
        FAILED_CHECKS.append(text)


def review_checks(run, beats_of):
    for index, step in enumerate(run.steps):
        found = regions(beats_of[index])
        dark = [region for region in found if region["polarity"] == 0]
        trailer = beats_of[index][-1][1]
        if step.name == "square":
            check(any(region["area"] == 100 for region in dark), "10x10 square is reported with area 100")
        if step.name == "stroke":
            strokes = [region for region in dark if region["area"] == 21]
            check(len(strokes) == 1 and abs(strokes[0]["var_x"] - 20.0 / 441) < 0.02,
                  "edge stroke variance of x is %s" % [round(region["var_x"], 4) for region in strokes])
        if step.name == "dots36":
            check(len([region for region in dark if region["area"] == 9]) == 36, "36 dots give 36 regions")
        if step.name == "flat":
            check(len(found) == 0, "flat tile gives a trailer only")
        if step.name == "checkerboard":
            check(trailer >> 31 & 1 == 1, "checkerboard sets the overflow bit")
        if step.name == "five_levels":
            check(len(dark) >= 20, "five levels give %d dark regions" % len(dark))
        if step.name in ("overflow_pairs", "overflow_older", "overflow_beside_reads"):
            check(trailer >> 31 & 1 == 1, "%s sets the overflow bit" % step.name)


def reset_write_checks(run, beats_of):
    # Each register written in the reset shows in the tile after it
    for index, step in enumerate(run.steps):
        if not step.write_in_reset or step.write_mask != 0x1F:
            continue
        written = [getattr(step.config, register) for register in REGISTERS]
        for position, register in enumerate(REGISTERS):
            check(written[position] != step.previous[position],
                  "step %d writes %s %d over %d" % (index, register, written[position], step.previous[position]))
            if position == 0:
                continue
            check(written[position] != DEFAULTS[position],
                  "step %d writes %s %d, not its default" % (index, register, written[position]))
            for name, values in (("previous", step.previous), ("default", DEFAULTS)):
                other = dict(vars(step.config))
                other[register] = values[position]
                result = mser_model.run_tiles([step.pixels], [mser_model.Config(**other)])
                check(result.beats != beats_of[index],
                      "step %d changes with the %s %s" % (index, name, register))


def hold_checks(run):
    for index, step in enumerate(run.steps):
        if step.hold:
            check(step.regions > QUEUE_DESCRIPTORS,
                  "step %d fills the queue and the fitter under its hold with %d regions" % (index, step.regions))


# Checks of the tie cases of revision B

class TieTile(mser_model.Tile):
    """Counts area ties by kind and pass, and can reverse the root fallback in one pass."""

    counts = {}
    reversed_pass = None

    def wins(self, challenger_root, challenger, holder_root, holder):
        result = super().wins(challenger_root, challenger, holder_root, holder)
        if challenger.area != holder.area:
            return result
        if challenger.birth == holder.birth:
            key = ("equal", self.polarity)
            if self.polarity == TieTile.reversed_pass:
                result = not result
        elif (challenger.birth < holder.birth) == (challenger_root > holder_root):
            # the older component has the higher root, so the two rules disagree
            key = ("birth", self.polarity)
        else:
            key = ("agree", self.polarity)
        TieTile.counts[key] = TieTile.counts.get(key, 0) + 1
        return result


def run_ties(pixels, config, reversed_pass=None):
    saved = mser_model.Tile
    mser_model.Tile = TieTile
    TieTile.counts = {}
    TieTile.reversed_pass = reversed_pass
    try:
        result = mser_model.run_tiles([pixels], [config])
    finally:
        mser_model.Tile = saved
    return result, TieTile.counts


def pass_regions(result, polarity):
    return [data for last, data in result.beats if not last and (data >> 59) & 1 == polarity]


def tie_checks(run):
    for index, step in enumerate(run.steps):
        if not step.ties:
            continue
        config = step.config
        assert config.tie_birth == 1
        older, counts = run_ties(step.pixels, config)
        lower, _ = run_ties(step.pixels, mser_model.Config(**dict(vars(config), tie_birth=0)))
        print("  step %d %s: ties decided by birth %d dark, %d bright; equal births %d dark, %d bright" % (
            index, step.name, counts.get(("birth", 0), 0), counts.get(("birth", 1), 0),
            counts.get(("equal", 0), 0), counts.get(("equal", 1), 0)))
        for polarity, side in enumerate(("dark", "bright")):
            check(counts.get(("birth", polarity), 0) > 0, "%s pass has a tie that the birth levels decide" % side)
            check(counts.get(("equal", polarity), 0) > 0, "%s pass has a tie at equal birth levels" % side)
            check(pass_regions(older, polarity) != pass_regions(lower, polarity),
                  "%s regions change with CTRL bit 1" % side)
            reversed_result, _ = run_ties(step.pixels, config, reversed_pass=polarity)
            check(pass_regions(older, polarity) != pass_regions(reversed_result, polarity),
                  "%s regions change when equal births go to the higher root" % side)


# Runs

def workload(rng):
    run = Run("workload")
    kinds = ["natural", "natural", "ramp", "natural", "text", "natural", "flat", "natural",
             "natural", "text", "natural", "ramp", "natural", "flat", "natural", "text",
             "natural", "natural", "ramp", "natural", "text", "natural", "flat", "natural",
             "natural", "text"]
    flats = iter([100, 30, 220])
    words = iter([["LIFE", "TOP"], ["HELP"], ["CODE", "SIP", "FLU"], ["TIDE", "POSH"], ["SOUP", "FED"]])
    for position, kind in enumerate(kinds):
        last = position == len(kinds) - 1
        if kind == "natural":
            run.tile(natural(rng), kind, counts=last)
        elif kind == "ramp":
            run.tile(ramp(), kind, counts=last)
        elif kind == "flat":
            run.tile(flat(next(flats)), kind, counts=last)
        else:
            run.tile(text(rng, next(words), ink=rng.randint(30, 60), noise=3), kind, counts=last)
    return run


def backpressure(rng):
    run = Run("backpressure")
    for position in range(4):
        run.tile(natural(rng), "natural", gaps=96)
    run.tile(text(rng, ["FOIL", "DUST"], noise=2), "text", gaps=64, stalls=128)
    run.tile(dot_grid(3, 5, 6), "dots", gaps=64, stalls=128)
    for position in range(4):
        run.tile(natural(rng), "natural", gaps=32, stalls=230)
    run.tile(five_levels(), "five_levels", gaps=200, stalls=60)
    run.tile(natural(rng), "natural", gaps=128, stalls=128, counts=True)
    return run


def config(rng):
    run = Run("config")
    run.tile(natural(rng), "natural", writes=dict(zip(REGISTERS, DEFAULTS)))
    run.tile(text(rng, ["TILE", "SHOP"], noise=2), "text", writes={"delta": 2, "min_area": 8})
    run.tile(natural(rng), "natural")
    run.tile(natural(rng), "natural", writes={"max_variation": 255, "max_area": 1024},
             write=WRITE_DURING_LOAD, write_beat=100)
    run.tile(text(rng, ["HELD", "COP"], noise=2), "text", writes={"delta": 10, "min_area": 30},
             write=WRITE_DURING_PREVIOUS)
    run.tile(natural(rng), "natural", event=ENABLE_HOLD, event_beat=100, length=100)
    run.tile(natural(rng), "natural", framing_beat=100, status=2)
    run.tile(text(rng, ["HOLD"]), "text", event=ENABLE_IDLE, length=100)
    run.tile(dot_grid(3, 5, 6), "dots36", writes={"delta": 1, "max_variation": 0, "min_area": 4})
    run.tile(natural(rng), "natural", writes={"delta": 255})
    run.tile(natural(rng), "natural",
             writes={"delta": 3, "min_area": 1, "max_area": 2047, "max_variation": 255})
    run.tile(square_on_background(), "square", writes=dict(zip(REGISTERS, DEFAULTS)),
             write=WRITE_DURING_PREVIOUS)
    run.tile(natural(rng), "natural", framing_beat=255, status=0)
    run.tile(natural(rng), "natural", counts=True)
    return run


def overflow(rng):
    run = Run("overflow")
    run.tile(checkerboard(), "checkerboard", status=1)
    run.tile(natural(rng), "natural")
    run.tile(checkerboard(255, 0), "checkerboard")
    run.tile(natural(rng), "natural", status=1)
    run.tile(checkerboard(), "checkerboard", writes={"min_area": 1})
    run.tile(natural(rng), "natural", status=1)
    run.tile(natural(rng), "natural", writes={"min_area": 16}, status=0, counts=True)
    run.tile(overflow_pairs(), "overflow_pairs", status=1)
    run.tile(overflow_older(), "overflow_older", status=1)
    run.tile(overflow_beside_reads(), "overflow_beside_reads", status=1)
    run.tile(natural(rng), "natural", status=0, counts=True)
    return run


def burst(rng):
    run = Run("burst")
    run.tile(five_levels(), "five_levels")
    run.tile(text(rng, ["FLIP", "CUTE", "SHOP"]), "text")
    run.tile(five_levels(), "five_levels")
    run.tile(dot_grid(3, 5, 6), "dots36", writes={"min_area": 4})
    run.tile(dot_grid(2, 3, 10), "dots100")
    run.tile(dot_grid(3, 5, 6), "dots36")
    run.tile(text(rng, ["ISLE", "POET", "DUCT"]), "text", counts=True)
    run.tile(dot_grid(2, 3, 10), "dots100", hold=8)
    run.tile(five_levels(), "five_levels", counts=True)

    # A long hold over a tile with hundreds of regions
    run.tile(natural(rng), "natural", writes={"delta": 2, "min_area": 1, "max_variation": 255}, hold=24)
    run.tile(text(rng, ["HUSH", "FLOP"], noise=2), "text", counts=True)
    return run


def review(rng):
    run = Run("review")
    run.tile(three_way_join(), "three_way_join")
    run.tile(ramp(), "ramp")
    run.tile(last_pixel_joins(), "last_pixel_joins")
    run.tile(union_after_close(), "union_after_close")
    run.tile(consecutive_growth(), "consecutive_growth")
    run.tile(flat(128), "flat")
    run.tile(square_on_background(), "square")
    run.tile(edge_stroke(), "stroke")
    run.tile(released_while_flagged(12), "released_while_flagged")
    run.tile(released_late(), "released_late")
    run.tile(challenger_released(), "challenger_released")
    run.tile(challenger_late(1), "challenger_late")
    run.tile(challenger_late(2), "challenger_late")
    run.tile(survivor_released_held(), "survivor_released_held")
    run.tile(dot_grid(3, 5, 6), "dots36", writes={"min_area": 9})
    run.tile(five_levels(), "five_levels", writes={"min_area": 16}, counts=True)
    return run


def reset_core(rng):
    run = Run("reset_core")
    run.tile(natural(rng), "natural")
    run.tile(text(rng, ["SOFT", "LID"]), "text")
    run.tile(natural(rng), "natural", event=CORE_RESET, event_beat=77)
    run.tile(natural(rng), "natural", writes={"delta": 3, "min_area": 10})
    run.tile(natural(rng), "natural")
    run.tile(text(rng, ["COLD", "PIE"]), "text", event=CORE_RESET, event_after_output=True, length=40)
    run.tile(natural(rng), "natural")
    run.tile(square_on_background(), "square")
    run.tile(natural(rng), "natural", writes={"max_variation": 100})
    run.tile(natural(rng), "natural", event=CORE_RESET, event_beat=0)
    run.tile(natural(rng), "natural", writes={"delta": 4, "max_area": 400}, write_in_reset=True,
             event=CORE_RESET, event_beat=0)
    run.tile(natural(rng), "natural")
    run.tile(text(rng, ["FISH", "TOP"]), "text")
    run.tile(natural(rng), "natural", counts=True)

    # Every configuration register written in a core reset of about 5 us,
    # which the first tile after the release must use. CTRL.enable is 0
    # before the reset, so its write is a change too.
    run.tile(natural(rng), "natural", writes={"enable": 0}, event=CORE_RESET, event_beat=0, length=25)
    run.tile(threshold_features(), "features", write_in_reset=True,
             writes={"enable": 1, "delta": 7, "min_area": 21, "max_area": 200, "max_variation": 30})
    run.tile(threshold_features(), "features", counts=True)
    return run


def reset_apb(rng):
    run = Run("reset_apb")
    run.tile(natural(rng), "natural")
    run.tile(natural(rng), "natural", writes={"delta": 4, "min_area": 12})
    run.tile(natural(rng), "natural", event=APB_RESET, event_beat=100)
    run.tile(text(rng, ["LOST", "HIP"]), "text", writes={"max_area": 300})
    run.tile(natural(rng), "natural", event=APB_RESET, event_beat=200, length=SHORT_PULSE)
    run.tile(natural(rng), "natural", writes={"delta": 7})
    run.tile(natural(rng), "natural", event=APB_RESET, event_after_output=True)
    run.tile(natural(rng), "natural", counts=True)
    run.tile(text(rng, ["DOTE", "SIP"]), "text", counts=True)
    return run


def reset_both(rng):
    run = Run("reset_both")
    run.tile(natural(rng), "natural", writes={"delta": 6})
    run.tile(text(rng, ["CLIP", "HUE"]), "text")
    run.tile(natural(rng), "natural", event=BOTH_RESETS, event_beat=50, length=SHORT_PULSE)
    run.tile(natural(rng), "natural")
    run.tile(natural(rng), "natural", writes={"delta": 2})
    run.tile(text(rng, ["POLE", "FIT"]), "text", event=BOTH_RESETS, event_after_output=True)
    run.tile(natural(rng), "natural")
    run.tile(ramp(), "ramp")
    run.tile(flat(7), "flat", counts=True)
    return run


# Revision B runs, with the tie to the older birth level behind CTRL bit 1
TIE_CASE = {"tie_birth": 1, "max_variation": 160}


def revb_ties(rng):
    run = Run("revb_ties")
    run.tile(joined_ties(), "joined_ties", writes=TIE_CASE, ties=True)
    run.tile(apart_ties(), "apart_ties", ties=True)
    run.tile(late_ties(), "late_ties", ties=True)
    run.tile(text(rng, ["LIFE", "TOP"], ink=45, noise=3), "text")
    run.tile(natural(rng), "natural")
    run.tile(joined_ties(), "joined_ties", writes={"tie_birth": 0})
    run.tile(apart_ties(), "apart_ties")
    run.tile(late_ties(), "late_ties")
    run.tile(text(rng, ["CODE", "SIP", "FLU"], ink=50, noise=3), "text",
             writes={"tie_birth": 1, "max_variation": 64})
    run.tile(joined_ties(), "joined_ties")
    run.tile(apart_ties(), "apart_ties", counts=True)
    return run


def revb_switch(rng):
    run = Run("revb_switch")
    run.tile(late_ties(), "late_ties", writes=TIE_CASE)

    # back to back, each tile's write made during its own load
    for position in range(6):
        maker = [apart_ties, late_ties, joined_ties][position % 3]
        run.tile(maker(), maker.__name__, writes={"tie_birth": position % 2},
                 write=WRITE_DURING_LOAD, write_beat=40, overlap=True)

    run.tile(joined_ties(), "joined_ties", writes={"tie_birth": 0}, write=WRITE_DURING_PREVIOUS)
    run.tile(apart_ties(), "apart_ties", writes={"tie_birth": 1}, write=WRITE_DURING_LOAD, write_beat=100)
    run.tile(late_ties(), "late_ties", event=ENABLE_HOLD, event_beat=100, length=100)
    run.tile(joined_ties(), "joined_ties")
    run.tile(apart_ties(), "apart_ties", event=ENABLE_IDLE, length=100)
    run.tile(text(rng, ["HELD", "TIE"], noise=2), "text", writes={"tie_birth": 0})
    run.tile(late_ties(), "late_ties", writes={"tie_birth": 1}, write=WRITE_DURING_PREVIOUS)
    run.tile(joined_ties(), "joined_ties", counts=True)
    return run


def revb_reset(rng):
    run = Run("revb_reset")
    run.tile(joined_ties(), "joined_ties", writes=TIE_CASE)
    run.tile(natural(rng), "natural", event=CORE_RESET, event_beat=77, serial=True)
    run.tile(joined_ties(), "joined_ties")
    run.tile(apart_ties(), "apart_ties")
    run.tile(natural(rng), "natural", event=CORE_RESET, event_beat=0, serial=True)
    run.tile(apart_ties(), "apart_ties", writes={"tie_birth": 0}, write_in_reset=True)
    run.tile(late_ties(), "late_ties", writes={"tie_birth": 1})
    run.tile(apart_ties(), "apart_ties", event=APB_RESET, event_beat=100)
    run.tile(joined_ties(), "joined_ties", writes={"max_variation": 160})
    run.tile(late_ties(), "late_ties", writes={"tie_birth": 1}, counts=True)
    run.tile(joined_ties(), "joined_ties", event=BOTH_RESETS, event_beat=50, length=SHORT_PULSE)
    run.tile(apart_ties(), "apart_ties", writes=TIE_CASE)
    run.tile(late_ties(), "late_ties", event=APB_RESET, event_after_output=True)
    run.tile(joined_ties(), "joined_ties", writes={"max_variation": 160}, counts=True)
    return run


RUNS = [workload, backpressure, config, overflow, burst, review, reset_core, reset_apb, reset_both,
        revb_ties, revb_switch, revb_reset]


def main():
    os.makedirs(CASES, exist_ok=True)
    for maker in RUNS:
        rng = random.Random("%d %s" % (SEED, maker.__name__))
        run = maker(rng)
        lines, beats_of, intervals = write_run(run)
        print("%s: %d tiles, %d beats, %d regions, flood cycles %d to %d" % (
            run.name, len(run.steps), len(lines), sum(step.regions for step in run.steps),
            min(step.cycles for step in run.steps), max(step.cycles for step in run.steps)))
        if run.name == "workload":
            chain = intervals[0]
            sustained = -(-sum(chain[1:]) // len(chain[1:]))
            print("  model trailer interval from tile 2: mean %d, largest %d" % (sustained, max(chain[1:])))
        review_checks(run, beats_of)
        reset_write_checks(run, beats_of)
        hold_checks(run)
        tie_checks(run)
    if FAILED_CHECKS:
        print("%d model checks failed" % len(FAILED_CHECKS))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
