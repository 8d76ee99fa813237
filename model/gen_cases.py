#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py  writes the testbench vectors of every run
# -----------------------------------------------------------------------------

import os
import random
import re
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hre_model as hm
from scenario import (Scenario, FORWARD, REVERSE, INVALID, MARK_LOAD_END, MARK_STREAM_START,
                      MARK_STREAM_END, OP_MODE, OP_SHIFT, OP_PHASE, OP_RESET_FRAME, OP_WAIT,
                      OP_FILL_SEARCH, ALL, ON_LOAD_EDGE, BEFORE_LOAD_EDGE, fill_search_probes)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hre_pkg.sv")


def package_classes():
    """The class count is the design's sizing parameter, set in its package."""
    with open(PACKAGE) as handle:
        for text in handle:
            match = re.search(r"parameter\s+int\s+CLASSES\s*=\s*(\d+)", text)
            if match:
                return int(match.group(1))
    raise SystemExit("CLASSES not found in %s" % PACKAGE)

# a frame and the 100 ns of chip select high after it
WRITE_FRAME_CYCLES = 410
READ_FRAME_CYCLES = 490
LINE_CYCLES = 8194
CYCLE_LIMIT = 200000

# idle fill search range, and the fill time of release 1.1 it must also fit
FILL_SEARCH_LOW = 1024
FILL_SEARCH_HIGH = 8192
FILL_TIME_R11 = 4096

UNITY_GAIN = 0x4000
IDENTITY = hm.correction_entry(0, UNITY_GAIN)
IDENTITY_WORD = (IDENTITY << 32) | IDENTITY


# -----------------------------------------------------------------------------
# common set-up
# -----------------------------------------------------------------------------

def start(scenario, valve_distance=4, reject=0x0001_000F, threshold=0, pitch=1):
    scenario.reset()
    scenario.wait_init()
    scenario.read(hm.ID)
    scenario.write(hm.THRESHOLD, threshold)
    scenario.write(hm.REJECT, reject)
    scenario.write(hm.VALVE_DISTANCE, valve_distance)
    if pitch != 1:
        scenario.write(hm.ENC_PITCH, pitch)


def enable(scenario, recipe=0, valves=True):
    control = hm.RX_ENABLE | (recipe << 2) | (hm.VALVE_ENABLE if valves else 0)
    scenario.write(hm.CONTROL, control)


def band_select_weights(band, scale=0x1000):
    """Vector 7 takes one band; every other weight is 0."""
    words = [0] * 64
    words[band * 2 + 1] = (scale & 0xFFFF) << 48
    return words


def coefficient_word(values, constant=False):
    """Classes beyond those given never win: 0, or -2048 in the constant term."""
    values = list(values) + [-2048 if constant else 0] * (hm.CLASSES - len(values))
    word = 0
    for cls, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * cls)
    return word


def ladder_coefficients():
    """Classes by the level of x7: 512, 1536, 2560 and 3584 start labels 1 to 4."""
    words = [0] * hm.TERMS
    words[43] = coefficient_word([16, 32, 48, 64])
    words[44] = coefficient_word([0, -6, -16, -30], constant=True)
    return words, 32


def ladder_level(label, rng):
    bands = {0: (0, 400), 1: (700, 1400), 2: (1700, 2400), 3: (2700, 3400), 4: (3800, 4000)}
    low, high = bands[label]
    return rng.randint(low, high)


def load_ladder(scenario, recipe, band):
    """Loads a recipe whose label follows the level of one band."""
    scenario.table_words(hm.TABLE_WEIGHTS, recipe * 64, band_select_weights(band))
    words, threshold = ladder_coefficients()
    scenario.table_words(hm.TABLE_COEFFICIENTS, recipe * 64, words)
    return threshold


def ladder_line(labels, band, rng, noise=True):
    samples = []
    for pixel in range(hm.PIXELS):
        for b in range(hm.BANDS):
            if b == band:
                samples.append(ladder_level(labels[pixel], rng))
            else:
                samples.append(rng.randint(0, 4095) if noise else 0)
    return samples


def label_row(segments):
    row = [0] * hm.PIXELS
    for (start, end, label) in segments:
        for pixel in range(start, end + 1):
            row[pixel] = label
    return row


def fill_search_cycles(low, high, fill_time):
    """Window margin, the fills, the reads and the clear of WRITE_REFUSED per probe."""
    cycles = 0
    for offset, accepted in fill_search_probes(low, high, fill_time):
        cycles += 450 + fill_time + 3 * READ_FRAME_CYCLES
        cycles += offset if accepted else WRITE_FRAME_CYCLES
    return cycles


def estimate(scenario, fill_time=hm.IDLE_FILL_CYCLES):
    cycles = len(scenario.samples) * 2
    for op in scenario.ops:
        if op[0] == OP_FILL_SEARCH:
            cycles += fill_search_cycles(op[3], op[4], fill_time)
        if op[0] in (0x02, 0x15, 0x17):
            cycles += WRITE_FRAME_CYCLES
        if op[0] in (0x03, 0x04, 0x0E, 0x18):
            cycles += READ_FRAME_CYCLES
        if op[0] == 0x0B:
            cycles += op[2] * 10 + 20
        if op[0] in (0x06, 0x08, 0x0F):
            cycles += op[5]
        if op[0] == 0x07:
            cycles += op[2] * max(op[5], 40)
        if op[0] == 0x14:
            cycles += op[2] * 4 + op[5] // 10
    return cycles


def check_labels(scenario, got, wanted, what):
    if got is not None and list(got) != list(wanted):
        raise SystemExit("%s: %s labels differ from the design" % (scenario.name, what))


# -----------------------------------------------------------------------------
# synthetic materials for the workload
# -----------------------------------------------------------------------------

def material_spectra():
    bands = np.arange(hm.BANDS, dtype=float)
    rising = 0.20 + 0.70 * bands / 31.0
    falling = 0.90 - 0.70 * bands / 31.0
    peak = 0.25 + 0.60 * np.exp(-((bands - 9.0) ** 2) / (2 * 4.0 ** 2))
    dip = 0.80 - 0.55 * np.exp(-((bands - 20.0) ** 2) / (2 * 5.0 ** 2))
    return [rising, falling, peak, dip]


BELT = np.full(hm.BANDS, 0.03)
DARK_LEVEL = 64


def material_samples(reflectance, rng):
    values = []
    for value in reflectance:
        sample = DARK_LEVEL + int(round(value * 3000.0)) + int(round(rng.gauss(0.0, 12.0)))
        values.append(max(0, min(4095, sample)))
    return values


def workload_weights(rng):
    bands = np.arange(hm.BANDS, dtype=float)
    vectors = [
        np.full(hm.BANDS, 128.0),
        (bands - 15.5) * 12.0,
        np.exp(-((bands - 9.0) ** 2) / 8.0) * 400.0 - 60.0,
        -np.exp(-((bands - 20.0) ** 2) / 12.0) * 350.0 + 60.0,
    ]
    for _ in range(4):
        phase = rng.uniform(0, 6.28)
        frequency = rng.uniform(0.1, 0.5)
        vectors.append(np.sin(bands * frequency + phase) * rng.uniform(60.0, 160.0))
    weights = [[0] * hm.BANDS for _ in range(hm.VECTORS)]
    used = set()
    for vector in range(hm.VECTORS):
        for band in range(hm.BANDS):
            value = int(round(vectors[vector][band])) + rng.randint(-3, 3)
            while (vector, value) in used:
                value += 1
            used.add((vector, value))
            weights[vector][band] = value
    words = []
    for band in range(hm.BANDS):
        for phase in range(2):
            word = 0
            for lane in range(4):
                word |= (weights[2 * lane + phase][band] & 0xFFFF) << (16 * lane)
            words.append(word)
    return words, weights


def workload_coefficients(weights, rng):
    spectra = material_spectra()
    means = []
    for spectrum in spectra:
        corrected = [max(0, int(round(v * 3000.0))) for v in spectrum]
        x = []
        for vector in range(hm.VECTORS):
            acc = sum(corrected[b] * weights[vector][b] for b in range(hm.BANDS))
            x.append((acc + 2048) >> 12)
        means.append(np.array(x, dtype=float))
    largest = max(float(np.max(np.abs(m))) for m in means)
    alpha = 1500.0 / largest
    while True:
        constants = [-alpha * float(m @ m) / 2.0 / 4096.0 for m in means]
        if max(abs(c) for c in constants) <= 2000:
            break
        alpha *= 0.8
    words = []
    used = set()
    for term in range(hm.TERMS):
        values = []
        for cls in range(4):
            if term < 36:
                value = rng.randint(-2, 2)
            elif term < 44:
                value = int(round(alpha * means[cls][term - 36]))
            else:
                value = int(round(constants[cls]))
            values.append(max(-2048, min(2047, value)))
        word = coefficient_word(values, constant=term == 44)
        while word in used:
            values[0] = values[0] + 1 if values[0] < 2047 else values[0] - 1
            word = coefficient_word(values, constant=term == 44)
        used.add(word)
        words.append(word)
    return words


# -----------------------------------------------------------------------------
# run: workload
# -----------------------------------------------------------------------------

# The bench's power window is the period of line 4, so the mask is written
# during line 5, after the window, and the window keeps every valve.
BUSY_LINE = 5
WORKLOAD_MASK = 0x5A5A


def workload():
    rng = random.Random(101)
    scenario = Scenario("workload", cam_phase_ps=4700)
    start(scenario, valve_distance=5, reject=0x0004_0007, threshold=0)

    weight_words, weights = workload_weights(rng)
    coefficient_words = workload_coefficients(weights, rng)
    scenario.table_words(hm.TABLE_WEIGHTS, 0, weight_words)
    scenario.table_words(hm.TABLE_COEFFICIENTS, 0, coefficient_words)

    base = hm.correction_entry(DARK_LEVEL, UNITY_GAIN)
    scenario.fill((base << 32) | base)

    # distinct entries on a pixel that objects cover
    tuned = {}
    for pixel in (37,):
        entries = []
        for band in range(hm.BANDS):
            entries.append(hm.correction_entry(DARK_LEVEL + rng.randint(-20, 20),
                                               UNITY_GAIN + rng.randint(-600, 600)))
        tuned[pixel] = entries
        words = [(entries[2 * i + 1] << 32) | entries[2 * i] for i in range(16)]
        scenario.table_words(hm.TABLE_CORRECTION, pixel * 16, words)
    scenario.read(hm.STATUS, mask=hm.WRITE_REFUSED | hm.WRITE_PENDING)
    scenario.mark(MARK_LOAD_END)

    enable(scenario, recipe=0)
    # objects three lines tall, staggered so that four groups end in every line
    spectra = material_spectra()
    material = [0] * 16
    extent = [(0, 0)] * 16
    tuned_group = 37 >> 3
    lines = 8
    scenario.mark(MARK_STREAM_START)
    for line in range(lines + 1):
        samples = []
        for group in range(16):
            begin = line - (line - group % 4) % 4
            active = begin >= 0 and line - begin < 3 and begin + 2 < lines
            if active and line == begin:
                material[group] = rng.randint(0, 3)
                if group == tuned_group:
                    extent[group] = (8 * group + 1, 8 * group + 6)
                else:
                    extent[group] = (8 * group + rng.randint(1, 2), 8 * group + rng.randint(4, 6))
            for pixel in range(8 * group, 8 * group + 8):
                inside = active and extent[group][0] <= pixel <= extent[group][1]
                reflectance = spectra[material[group]] if inside else BELT
                samples.extend(material_samples(reflectance, rng))
        scenario.line(samples, steps=1, spacing=200)
        if line == BUSY_LINE:
            scenario.write(hm.VALVE_MASK, WORKLOAD_MASK)
            masked_from = len(scenario.valves)
    scenario.mark(MARK_STREAM_END)
    scenario.drain()
    scenario.step(8, spacing=120)

    scenario.read(hm.LINE_COUNT)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.STATUS)
    scenario.read(hm.VALVE_MASK)
    scenario.end()

    # every masked slot must keep a valve and lose one
    fired = [word for word in scenario.words[masked_from:] if word]
    if not fired or any(word & WORKLOAD_MASK in (0, word) for word in fired):
        raise SystemExit("workload: the valve mask keeps or drops whole slot words")
    total = sum(1 for v in scenario.valves if v & 0xFFFF)
    return scenario, "valves fired in %d of %d checked slots, %d of them under the mask" \
        % (total, len(scenario.valves), len(fired))


# -----------------------------------------------------------------------------
# run: correction
# -----------------------------------------------------------------------------

WINDOW_LOW = 9856
WINDOW_HIGH = 9984
WINDOW_TARGET = 9920

# bands whose corrected value clamps at 0 and at 4095
CLAMP_LOW = 5
CLAMP_HIGH = 20


def window_coefficients():
    words = [0] * hm.TERMS
    words[43] = coefficient_word([64, 128, 0, 0])
    words[44] = coefficient_word([0, -156, -2048, -2048], constant=True)
    return words, 2464


def corrected_sum(samples, entries):
    return sum(hm.correct_pixel(samples, entries))


def design_test_pixel(entries, rng, in_window, wrong_sets):
    """Raw samples landing the pixel's band sum in or above the window."""
    for _ in range(200):
        target = WINDOW_TARGET if in_window else WINDOW_HIGH + 900
        # alternate low and high bands, so a defect flag read from a wrong entry shows
        levels = [rng.randint(60, 150) if band % 2 == 0 else rng.randint(250, 330)
                  for band in range(hm.BANDS)]
        samples = []
        for band in range(hm.BANDS):
            dark = entries[band] & 0xFFF
            gain = (entries[band] >> 12) & 0xFFFF
            if (entries[band] >> 28) & 1 or band == CLAMP_HIGH:
                samples.append(4095)
            elif band == CLAMP_LOW:
                samples.append(dark // 2)
            else:
                samples.append(min(4095, dark + (levels[band] * 16384) // gain))
        for _ in range(20):
            total = corrected_sum(samples, entries)
            if abs(total - target) <= 8:
                break
            band = rng.randrange(1, hm.BANDS)
            if (entries[band] >> 28) & 1 or band in (CLAMP_LOW, CLAMP_HIGH):
                continue
            gain = (entries[band] >> 12) & 0xFFFF
            samples[band] = max(0, min(4095, samples[band] + ((target - total) * 16384) // gain))
        total = corrected_sum(samples, entries)
        if abs(total - target) > 8:
            continue
        if not in_window:
            return samples, 1.0
        misses = 0
        cases = 0
        for band in range(hm.BANDS):
            for wrong in wrong_sets[band]:
                trial = list(entries)
                trial[band] = wrong
                value = corrected_sum(samples, trial)
                cases += 1
                if WINDOW_LOW <= value <= WINDOW_HIGH:
                    misses += 1
        if misses <= cases // 7:
            return samples, 1.0 - misses / max(1, cases)
    raise SystemExit("correction: no raw samples found for a test pixel")


def correction():
    rng = random.Random(202)
    scenario = Scenario("correction", cam_phase_ps=12100)
    start(scenario, valve_distance=4, reject=0x0001_0001, threshold=2464)

    words = [0] * 64
    for band in range(hm.BANDS):
        words[band * 2 + 1] = 0x1000 << 48
    scenario.table_words(hm.TABLE_WEIGHTS, 0, words)
    coefficients, threshold = window_coefficients()
    scenario.table_words(hm.TABLE_COEFFICIENTS, 0, coefficients)
    scenario.fill(IDENTITY_WORD)

    test_pixels = [0, 37, 63, 64, 127]
    table = {}
    for pixel in test_pixels:
        entries = []
        defects = set([0, 11, 12, 25])
        for band in range(3, hm.BANDS - 1):
            if band in (CLAMP_LOW, CLAMP_HIGH):
                continue
            if rng.random() < 0.06 and not defects & {band - 1, band, band + 1}:
                defects.add(band)
        for band in range(hm.BANDS):
            defect = 1 if band in defects else 0
            if band == CLAMP_HIGH:
                entries.append(hm.correction_entry(rng.randint(0, 40), rng.randint(0x7000, 0x8000)))
            elif band == CLAMP_LOW:
                entries.append(hm.correction_entry(rng.randint(600, 1500), rng.randint(0x2000, 0x8000)))
            else:
                entries.append(hm.correction_entry(rng.randint(0, 1500), rng.randint(0x2000, 0x8000),
                                                   defect))
        table[pixel] = entries
        words = [(entries[2 * i + 1] << 32) | entries[2 * i] for i in range(16)]
        scenario.table_words(hm.TABLE_CORRECTION, pixel * 16, words)
    scenario.read(hm.STATUS, mask=hm.WRITE_REFUSED | hm.WRITE_PENDING)

    # wrong entries that an addressing fault would pick
    def wrong_entries(pixel):
        entries = table[pixel]
        sets = []
        for band in range(hm.BANDS):
            candidates = set([IDENTITY])
            for other in (band - 2, band - 1, band + 1, band + 2, band ^ 1):
                if 0 <= other < hm.BANDS and other != band:
                    candidates.add(entries[other])
            for other_pixel in (pixel - 1, pixel + 1):
                if other_pixel in table:
                    candidates.add(table[other_pixel][band])
            candidates.discard(entries[band])
            sets.append(sorted(candidates))
        return sets

    wrong_sets = {pixel: wrong_entries(pixel) for pixel in test_pixels}

    # pixel 127 gets new entries for bands 28 to 31 in the middle of line 2
    late = list(table[127])
    for band in range(28, 32):
        late[band] = hm.correction_entry((late[band] & 0xFFF) + 450, (late[band] >> 12) & 0xFFFF)

    enable(scenario, recipe=0)
    detect = []
    lines = 7
    for line in range(lines):
        samples = [0] * hm.SAMPLES
        wanted = [0] * hm.PIXELS
        if line % 2 == 0 and line < lines - 1:
            for index, pixel in enumerate(test_pixels):
                in_window = (line // 2 + index) % 3 != 2
                if line == 2 and pixel == 127:
                    raw, _ = design_test_pixel(late, rng, True, [[]] * hm.BANDS)
                    old = corrected_sum(raw, table[127])
                    if WINDOW_LOW <= old <= WINDOW_HIGH:
                        raise SystemExit("correction: the late entries do not change pixel 127")
                    in_window = True
                else:
                    raw, score = design_test_pixel(table[pixel], rng, in_window, wrong_sets[pixel])
                    detect.append(score)
                samples[pixel * hm.BANDS:(pixel + 1) * hm.BANDS] = raw
                wanted[pixel] = 1 if in_window else 2
        labels = scenario.line(samples, steps=1, spacing=200)
        if line != 2:
            check_labels(scenario, labels, wanted, "line %d" % line)
        if line == 2:
            # written while the line streams, before pixel 127 arrives
            words = [(late[2 * i + 1] << 32) | late[2 * i] for i in (14, 15)]
            scenario.table_words(hm.TABLE_CORRECTION, 127 * 16 + 14, words)
            table[127] = late
            wrong_sets[127] = wrong_entries(127)
    scenario.drain()
    scenario.step(6, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.STATUS)
    scenario.end()
    return scenario, "wrong-entry detection %.3f" % (sum(detect) / len(detect))


# -----------------------------------------------------------------------------
# run: recipe
# -----------------------------------------------------------------------------

def recipe():
    rng = random.Random(303)
    scenario = Scenario("recipe", cam_phase_ps=7900)
    start(scenario, valve_distance=4, reject=0x0001_0003, threshold=32)
    bands = {1: 6, 2: 23}
    for recipe_number, band in bands.items():
        load_ladder(scenario, recipe_number, band)
    scenario.fill(IDENTITY_WORD)

    # labels differ between the two recipes at every group
    sequence = [1, 2, 2, 1, 2, 1, 1, 2]
    enable(scenario, recipe=sequence[0])
    for line, recipe_number in enumerate(sequence + [sequence[-1]]):
        last = line == len(sequence)
        rows = {}
        for number in bands:
            rows[number] = [0] * hm.PIXELS
        if not last and line % 2 == 0:
            # at most four rejects per line end, so the queue never fills
            while True:
                choice = {number: [rng.choice([0, 1, 2, 3, 4]) for _ in range(16)] for number in bands}
                if sum(1 for label in choice[recipe_number] if label in (1, 2)) <= 4:
                    break
            for group in range(16):
                for number in bands:
                    for pixel in range(8 * group + 2, 8 * group + 6):
                        rows[number][pixel] = choice[number][group]
        samples = []
        for pixel in range(hm.PIXELS):
            for band in range(hm.BANDS):
                if band == bands[1]:
                    samples.append(ladder_level(rows[1][pixel], rng))
                elif band == bands[2]:
                    samples.append(ladder_level(rows[2][pixel], rng))
                else:
                    samples.append(rng.randint(0, 4095))
        labels = scenario.line(samples, steps=1, spacing=200)
        check_labels(scenario, labels, rows[recipe_number], "line %d" % line)
        if line + 1 < len(sequence):
            enable(scenario, recipe=sequence[line + 1])
    scenario.drain()
    scenario.step(6, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.CONTROL)
    scenario.end()
    return scenario, ""


# -----------------------------------------------------------------------------
# run: objects
# -----------------------------------------------------------------------------

def ladder_setup(scenario, recipe=0, band=0):
    load_ladder(scenario, recipe, band)
    scenario.fill(IDENTITY_WORD)


def objects():
    rng = random.Random(404)
    scenario = Scenario("objects", cam_phase_ps=1900)
    start(scenario, valve_distance=4, reject=0x0003_0007, threshold=32)
    ladder_setup(scenario)
    enable(scenario)

    def row_line(segments, steps=1, spacing=200, check=True, care=0xFFFF):
        wanted = label_row(segments)
        labels = scenario.line(ladder_line(wanted, 0, rng), steps=steps, spacing=spacing,
                               check=check, care=care)
        check_labels(scenario, labels, wanted, "objects")

    # U, V, W shapes, a small object, a class that is kept and a two-class object
    row_line([(2, 4, 1), (10, 12, 2), (30, 40, 3), (60, 62, 1), (66, 68, 1), (72, 74, 1),
              (90, 90, 1), (100, 110, 4), (118, 121, 1), (122, 126, 2)])
    row_line([(3, 11, 1), (28, 31, 2), (39, 42, 2), (61, 67, 3), (69, 73, 3), (117, 127, 2)])
    row_line([(20, 25, 4)])
    row_line([])
    scenario.drain()
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)

    # more than 32 runs: only the first 32 count
    pattern = []
    for pixel in range(0, 64, 2):
        pattern.append((pixel, pixel, 4))
    for pixel in range(66, 128, 3):
        pattern.append((pixel, pixel, 1))
    row_line(pattern)
    row_line([])
    scenario.drain()
    scenario.read(hm.STATUS, mask=hm.RUN_OVERFLOW)
    scenario.write(hm.STATUS, hm.RUN_OVERFLOW)
    scenario.read(hm.OBJECT_COUNT)

    # late rejects: a two-line object is late at a distance of 3, a one-line one is not
    scenario.write(hm.VALVE_DISTANCE, 3)
    row_line([(50, 55, 1), (100, 104, 2)])
    row_line([(50, 55, 1)])
    row_line([])
    scenario.drain()
    scenario.read(hm.STATUS, mask=hm.REJECT_LATE | hm.REJECT_DROPPED)
    scenario.write(hm.STATUS, hm.REJECT_LATE)
    scenario.read(hm.REJECT_COUNT)

    # full queue: eight long rejects close together; the fifth may still find room
    scenario.drain()
    scenario.write(hm.VALVE_DISTANCE, 320)
    counted = scenario.model.reject_count
    segments = [(8 * g + 2, 8 * g + 5, 1 + g % 3) for g in range(8)]
    queue_slot = scenario.model.slot
    row_line(segments, steps=300, spacing=12, check=False)
    row_line(segments)
    scenario.model.burst_limit = 4
    row_line([])
    scenario.drain()
    scenario.model.burst_limit = 1 << 30
    scenario.read(hm.STATUS, mask=hm.REJECT_DROPPED)
    scenario.read_range(hm.REJECT_COUNT, counted + 4, counted + 5)
    first = (queue_slot + 320 - 3 - scenario.model.slot) % hm.SLOTS
    scenario.step(first, spacing=16, check=False)
    for _ in range(130):
        scenario.step(1, spacing=48, care=0xFFEF)
        scenario.step(1, spacing=12, check=False)
    scenario.write(hm.STATUS, hm.REJECT_DROPPED)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.STATUS, mask=0x0FFE)
    scenario.end()
    return scenario, ""


# -----------------------------------------------------------------------------
# run: encoder
# -----------------------------------------------------------------------------

def encoder():
    scenario = Scenario("encoder", cam_phase_ps=8800)
    start(scenario, valve_distance=8)
    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
    scenario.step(3, spacing=60)
    scenario.read(hm.SLOT)

    # reverse steps take the count below zero and back
    scenario.step(3, kind=REVERSE, spacing=60)
    scenario.read(hm.SLOT)
    scenario.step(2, spacing=60)
    scenario.read(hm.SLOT)
    scenario.step(2, spacing=60)
    scenario.read(hm.SLOT)

    # both pins at once: ignored and flagged
    scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
    scenario.step(1, kind=INVALID, spacing=60)
    scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
    scenario.read(hm.SLOT)
    scenario.write(hm.STATUS, hm.ENC_ERROR)
    scenario.read(hm.STATUS, mask=hm.ENC_ERROR)
    scenario.step(1, kind=INVALID, spacing=60)
    scenario.step(5, spacing=60)
    scenario.read(hm.SLOT)
    scenario.read(hm.STATUS, mask=0x0FFE)

    # pitch above 1, and 0 taken as 1
    scenario.step((-scenario.encoder) % 4, spacing=60)
    scenario.write(hm.ENC_PITCH, 3)
    scenario.read(hm.ENC_PITCH)
    scenario.step(7, spacing=60)
    scenario.read(hm.SLOT)
    scenario.step(2, kind=REVERSE, spacing=60)
    scenario.step(4, spacing=60)
    scenario.read(hm.SLOT)
    scenario.step(scenario.model.enc_pitch - scenario.model.count, spacing=60)
    scenario.write(hm.ENC_PITCH, 0)
    scenario.read(hm.ENC_PITCH)
    scenario.step(3, spacing=60)
    scenario.read(hm.SLOT)
    scenario.write(hm.ENC_PITCH, 0x0101)
    scenario.step(257, spacing=14, check=False)
    scenario.read(hm.SLOT)
    scenario.write(hm.ENC_PITCH, 1)

    # slot counter wrap
    scenario.step(1024 - scenario.model.slot - 2, spacing=14, check=False)
    scenario.read(hm.SLOT)
    scenario.step(4, spacing=60)
    scenario.read(hm.SLOT)

    # idle fill time, searched by the bench over both releases' values
    fill_time = scenario.fill_search(FILL_SEARCH_LOW, FILL_SEARCH_HIGH)
    scenario.read(hm.STATUS, mask=0x0FFE)
    scenario.end()
    probes = len(fill_search_probes(FILL_SEARCH_LOW, FILL_SEARCH_HIGH, fill_time))
    slow = estimate(scenario, FILL_TIME_R11)
    if slow > CYCLE_LIMIT:
        raise SystemExit("encoder: estimated %d cycles with %d-cycle fills, over the limit" % (slow, FILL_TIME_R11))
    return scenario, "idle fill search %d to %d for %d cycles: %d probes, about %d cycles with %d-cycle fills" \
        % (FILL_SEARCH_LOW, FILL_SEARCH_HIGH, fill_time, probes, slow, FILL_TIME_R11)


# -----------------------------------------------------------------------------
# run: spi
# -----------------------------------------------------------------------------

READ_WRITE = [
    (hm.CONTROL, 0x0000000F),
    (hm.IRQ_ENABLE, 0x00000FFE),
    (hm.THRESHOLD, 0xFFFFFFFF),
    (hm.REJECT, 0xFFFF001F),
    (hm.VALVE_DISTANCE, 0x000003FF),
    (hm.ENC_PITCH, 0x0000FFFF),
    (hm.TABLE_ADDR, 0x000037FF),
    (hm.TABLE_DATA_LO, 0xFFFFFFFF),
    (hm.TABLE_DATA_HI, 0xFFFFFFFF),
    (hm.VALVE_MASK, 0x0000FFFF),
]



def spi():
    rng = random.Random(505)
    scenario = Scenario("spi", cam_phase_ps=15300)
    scenario.reset()

    # first frame after reset is a write
    scenario.write(hm.THRESHOLD, 0x1234_5678)
    scenario.read(hm.THRESHOLD)
    scenario.wait_init()

    # reset values, then every register written and read back
    for address in range(0x13):
        if address == hm.IRQ_ENABLE:
            scenario.read(address, mask=0x0FFE)
        elif address != hm.THRESHOLD:
            scenario.read(address)
    scenario.read(0x7F)
    scenario.write(hm.TABLE_ADDR, 0x3000)
    for address, mask in READ_WRITE:
        for pattern in (0xFFFFFFFF, 0x5A5A_A5A5, 0xA5A5_5A5A, 0x0000_0000):
            if address == hm.CONTROL:
                pattern &= 0x0F
            if address == hm.TABLE_DATA_HI:
                scenario.write(hm.TABLE_ADDR, 0x3000)
            scenario.write(address, pattern)
            scenario.read(address, mask=mask & (0x0FFE if address == hm.IRQ_ENABLE else ALL))
    scenario.write(hm.STATUS, 0xFFFFFFFF)
    scenario.read(hm.STATUS)

    # read-only and unmapped addresses ignore writes
    for address in (hm.ID, hm.SLOT, hm.LINE_COUNT, hm.REJECT_COUNT, hm.OBJECT_COUNT, 0x12, 0x40, 0x7F):
        scenario.write(address, 0xFFFF_FFFF)
        scenario.read(address)
    scenario.read(hm.BIST)
    scenario.read(hm.FILL)

    # a post to no table is refused, and the flag clears by writing 1
    scenario.write(hm.TABLE_ADDR, 0x3000)
    scenario.write(hm.TABLE_DATA_HI, 0x1)
    scenario.read(hm.STATUS)
    scenario.write(hm.IRQ_ENABLE, hm.WRITE_REFUSED)
    scenario.irq()
    scenario.write(hm.STATUS, hm.LINE_ERROR)
    scenario.read(hm.STATUS)
    scenario.irq()
    scenario.write(hm.STATUS, hm.WRITE_REFUSED)
    scenario.read(hm.STATUS)
    scenario.irq()
    scenario.write(hm.IRQ_ENABLE, 0)

    # tables, then lines with writes between them
    scenario.write(hm.THRESHOLD, 32)
    scenario.write(hm.REJECT, 0x0002_000F)
    scenario.write(hm.VALVE_DISTANCE, 4)
    # the register loop left every valve masked
    scenario.write(hm.VALVE_MASK, 0xFFFF)
    ladder_setup(scenario)
    scenario.read(hm.TABLE_ADDR)
    enable(scenario)

    def first_half(labels):
        segments = []
        for index, group in enumerate((0, 2, 4, 6)):
            segments.append((8 * group + 2, 8 * group + 5, labels[index]))
        return label_row(segments)

    rows = []
    for line in range(6):
        if line % 2 == 0 and line < 5:
            rows.append(first_half([rng.randint(0, 4) for _ in range(4)]))
        else:
            rows.append([0] * hm.PIXELS)
    for line, wanted in enumerate(rows):
        labels = scenario.line(ladder_line(wanted, 0, rng, noise=False), steps=1, spacing=200)
        if line < 2:
            check_labels(scenario, labels, wanted, "spi line %d" % line)
        if line == 1:
            # weight write while streaming waits for the line end; a second post is refused
            scenario.write(hm.TABLE_ADDR, (hm.TABLE_WEIGHTS << 12) | 1)
            scenario.write(hm.TABLE_DATA_HI, 0x0C00 << 16)
            scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
            scenario.write(hm.TABLE_DATA_HI, 0x0400 << 16)
            scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
        if line == 2:
            scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
            scenario.read(hm.TABLE_ADDR)
            scenario.write(hm.STATUS, hm.WRITE_REFUSED)
            # coefficient write while streaming; the second half of the line is background
            scenario.write(hm.TABLE_ADDR, (hm.TABLE_COEFFICIENTS << 12) | 44)
            constants = coefficient_word([0, -5, -12, -24], constant=True)
            scenario.write(hm.TABLE_DATA_LO, constants & ALL)
            scenario.write(hm.TABLE_DATA_HI, constants >> 32)
            scenario.read(hm.LINE_COUNT)
            scenario.read(hm.OBJECT_COUNT)
    scenario.drain()
    scenario.step(5, spacing=120)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.STATUS)
    scenario.end()
    return scenario, ""


# -----------------------------------------------------------------------------
# run: resets
# -----------------------------------------------------------------------------

def configure(scenario):
    scenario.write(hm.THRESHOLD, 32)
    scenario.write(hm.REJECT, 0x0002_000F)
    scenario.write(hm.VALVE_DISTANCE, 4)


# Valve 3 is off through the receiver and pipeline resets, and valve 0 until
# the last rst_n. Valve 1 stays on: it shows a label lost at a short line's end.
RESETS_MASK = 0xFFF7
LAST_MASK = 0xFFFE


def resets():
    rng = random.Random(606)
    scenario = Scenario("resets", cam_phase_ps=6100)
    scenario.reset(align=1, offset_ps=2500)
    scenario.read(hm.ID)
    scenario.wait_init()
    configure(scenario)
    ladder_setup(scenario)
    enable(scenario)

    def stream(segments, background_after=None, steps=1):
        wanted = label_row(segments)
        labels = scenario.line(ladder_line(wanted, 0, rng), steps=steps, spacing=200)
        check_labels(scenario, labels, wanted, "resets")

    def settle_encoder():
        scenario.step((-scenario.encoder) % 4, spacing=60)

    left = [(8, 13, 1), (40, 47, 2)]

    # rst_n in mid-line, with objects open
    scenario.write(hm.VALVE_MASK, 0)
    stream(left, steps=0)
    scenario.reset(align=0, offset_ps=2500)
    scenario.read(hm.VALVE_MASK)
    scenario.read(hm.CONTROL)
    scenario.read(hm.LINE_COUNT)
    scenario.wait_init()
    scenario.drain(100)
    configure(scenario)
    scenario.write(hm.VALVE_MASK, RESETS_MASK)
    enable(scenario)
    stream([(9, 12, 3)])
    stream([])
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.LINE_COUNT)

    # Receiver reset in mid-line: the line is lost and the next one is whole.
    # The stop comes after pixel 63, so u_ct0 last read word 1023, which is
    # set to defects. Pixel 0 of the next line must use word 0 instead, or
    # its band 0 reads 0 and the object at pixels 0 and 1 loses its area.
    defect = hm.correction_entry(0, UNITY_GAIN, 1)
    scenario.table_words(hm.TABLE_CORRECTION, 1023, [(defect << 32) | defect])
    stream([])
    scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE | hm.RX_RESET)
    scenario.drain(20)
    scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE)
    scenario.read(hm.VALVE_MASK)
    scenario.wait(12)
    # starts on a valve boundary, so a label lost at the short line's end shows
    stream([(0, 1, 3), (16, 30, 2)])
    stream([])
    scenario.read(hm.LINE_COUNT)
    scenario.read(hm.STATUS, mask=hm.LINE_ERROR | hm.FIFO_OVERFLOW)

    # pipeline reset in mid-line drops open objects
    # A table post made during the reset stays pending while the line
    # streams on, and commits once the reset ends.
    stream([(20, 25, 1)])
    scenario.table_address(hm.TABLE_CORRECTION, 2046)
    stream([(20, 25, 1), (40, 44, 2)])
    scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE | hm.PIPE_RESET)
    scenario.write(hm.TABLE_DATA_HI, IDENTITY)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING)
    scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE)
    scenario.read(hm.VALVE_MASK)
    scenario.read(hm.STATUS, mask=hm.INIT_BUSY)
    scenario.wait_init()
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING)
    scenario.read(hm.TABLE_ADDR)
    scenario.read(hm.OBJECT_COUNT)
    stream([(20, 25, 3)])

    # chip select rises in mid-frame while lines stream
    scenario.cut_write(hm.THRESHOLD, 0xFFFF_FFFF, 20)
    scenario.read(hm.THRESHOLD)
    scenario.cut_write(hm.THRESHOLD, 0xA5A5_A5A5, 30)
    scenario.read(hm.THRESHOLD)
    scenario.cut_write(hm.VALVE_MASK, 0, 39)
    scenario.read(hm.VALVE_MASK)
    stream([])
    scenario.drain()
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)

    # rst_n released at several phases of cam_clk, and inside a frame
    settle_encoder()
    for align, offset, address in ((1, 2100, hm.THRESHOLD), (2, 5900, hm.THRESHOLD),
                                   (1, 4000, hm.THRESHOLD), (2, 3000, hm.THRESHOLD),
                                   (1, 3300, hm.VALVE_MASK), (2, 4700, hm.VALVE_MASK)):
        scenario.reset(align=align, offset_ps=offset)
        # the mask takes the offset in both halves, and its upper half reads 0
        scenario.write(address, offset * 0x10001 if address == hm.VALVE_MASK else offset)
        scenario.read(address)
    scenario.wait_init()
    for edges, address in ((1, hm.VALVE_DISTANCE), (8, hm.VALVE_DISTANCE), (39, hm.VALVE_DISTANCE),
                           (39, hm.VALVE_MASK)):
        scenario.reset_frame(edges, address, 0x155)
        scenario.read(address)
    scenario.wait_init()

    # resets together: soft resets held while rst_n pulses
    configure(scenario)
    scenario.write(hm.VALVE_MASK, LAST_MASK)
    enable(scenario)
    stream([(5, 9, 2)])
    scenario.write(hm.CONTROL, hm.RX_RESET | hm.PIPE_RESET)
    scenario.reset(align=0, offset_ps=7700)
    scenario.read(hm.VALVE_MASK)
    scenario.read(hm.CONTROL)
    scenario.wait_init()
    scenario.drain(100)
    configure(scenario)
    enable(scenario)
    stream([(5, 9, 1)])
    stream([])
    scenario.drain()
    scenario.step(5, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.LINE_COUNT)
    scenario.end()
    return scenario, ""


# -----------------------------------------------------------------------------
# run: bist
# -----------------------------------------------------------------------------

# BIST keeps the mask, which leaves on valves 2 to 5, where a reject kept from
# before the run would fire. The zero tables then give a slot word with all 16
# valves, on which timed writes change the mask around a load edge. Every bit
# rises and falls at both positions.
BIST_MASK = 0x3C3C
TIMED_MASKS = [(ON_LOAD_EDGE, 0xC3C3), (BEFORE_LOAD_EDGE, 0x3C3C), (BEFORE_LOAD_EDGE, 0xC3C3),
               (ON_LOAD_EDGE, 0x3C3C)]


def bist():
    rng = random.Random(707)
    scenario = Scenario("bist", cam_phase_ps=9900)
    start(scenario, valve_distance=20, reject=0x0001_000F, threshold=32)
    ladder_setup(scenario)
    enable(scenario)

    # start refused in mid-line
    labels = scenario.line(ladder_line(label_row([(16, 40, 2)]), 0, rng), steps=1, spacing=200)
    scenario.write(hm.BIST, 1)
    scenario.read(hm.STATUS, mask=hm.BIST_REFUSED | hm.BIST_BUSY)
    scenario.read(hm.BIST)
    scenario.line(ladder_line([0] * hm.PIXELS, 0, rng), steps=1, spacing=200)
    scenario.drain()
    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
    scenario.write(hm.STATUS, hm.BIST_REFUSED)

    # a start with a table write pending is refused too
    scenario.write(hm.IRQ_ENABLE, hm.BIST_DONE)
    scenario.irq()
    scenario.write(hm.FILL, 1)
    scenario.write(hm.BIST, 1)
    scenario.read(hm.STATUS, mask=hm.BIST_REFUSED | hm.BIST_BUSY | hm.BIST_DONE)
    scenario.wait_write()
    scenario.write(hm.STATUS, hm.BIST_REFUSED)

    # the run, with valves held at 0
    scenario.write(hm.VALVE_MASK, BIST_MASK)
    scenario.write(hm.BIST, 1)
    scenario.read(hm.STATUS, mask=hm.BIST_BUSY | hm.BIST_DONE | hm.BIST_REFUSED)
    scenario.read(hm.BIST, mask=0x7)
    scenario.poll(hm.STATUS, 0, hm.BIST_BUSY, frames=200)
    scenario.model.bist_done(0)
    scenario.read(hm.VALVE_MASK)
    scenario.read(hm.BIST)
    scenario.irq()
    scenario.wait_init()
    scenario.read(hm.STATUS, mask=0x3FFE)
    scenario.write(hm.STATUS, hm.BIST_DONE)
    scenario.irq()

    # rejects scheduled before the run are gone
    scenario.step(30, spacing=60)

    # zero tables: every pixel scores 0, which passes a threshold of 0 only
    scenario.write(hm.VALVE_DISTANCE, 4)
    scenario.write(hm.THRESHOLD, 0)
    enable(scenario)
    labels = scenario.line(ladder_line([4] * hm.PIXELS, 0, rng), steps=1, spacing=200)
    check_labels(scenario, labels, [1] * hm.PIXELS, "bist zero tables")
    scenario.drain()
    scenario.write(hm.THRESHOLD, 1)
    scenario.line(ladder_line([4] * hm.PIXELS, 0, rng), steps=1, spacing=200)
    scenario.drain()
    scenario.step(2, spacing=60)

    # mask writes around a load edge, on a slot word that holds every valve
    if scenario.model.slot_word() != 0xFFFF:
        raise SystemExit("bist: slot word %04x, not all valves" % scenario.model.slot_word())
    for position, mask in TIMED_MASKS:
        scenario.edge_write(hm.VALVE_MASK, mask, position)
    scenario.read(hm.VALVE_MASK)
    scenario.step(2, spacing=60)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.OBJECT_COUNT)

    # idle fill count, taken from the cycle in which the fill is taken
    idle_fill_count(scenario)

    # a post waits while PIPE_RESET holds correction, with the camera stopped
    control = scenario.model.control
    scenario.table_address(hm.TABLE_CORRECTION, 5)
    scenario.write(hm.CONTROL, control | hm.PIPE_RESET)
    scenario.write(hm.TABLE_DATA_HI, IDENTITY)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING)
    scenario.wait(3000)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING)
    scenario.read(hm.TABLE_ADDR)
    scenario.write(hm.CONTROL, control)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING)
    scenario.read(hm.TABLE_ADDR)
    scenario.wait_init()
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)

    note = runt_burst(scenario, rng)
    scenario.end()
    return scenario, note


# A line of 32 objects keeps object merge busy for about 260 cycles at its
# own end and the next, and one-sample lines at one edge of blanking follow
# it, so 13 line ends wait in the scorer behind the line's last pixel. Were
# every empty end sent, the label FIFO would still be full when the next
# line's labels come, and a lost label moves its runs left over a valve
# boundary. The pins cannot tell which empty end closed the first line's
# objects, only that they are closed inside the next line.
BURST_LINES = 24
BURST_REJECT = 0x0002_000A

# Eight one-sample lines end inside the scorer's tail of about 50 cycles after
# a full line, so nine line ends wait and the count of extra ones reaches 8.
# Only the first two are sent, and the second closes the full line's objects.
# A count that wraps to 0 would send one end and leave them open.
WAITING_LINES = 8

# 32 objects; labels 2 and 4 are rejected, and the one-pixel run at 108 is below the area
BURST_FIRST = [(4 * k, 4 * k + 1, 2 if k in (1, 20) else 4 if k == 9 else 1 + 2 * (k % 2))
               for k in range(32) if k != 27] + [(108, 108, 4)]

# after the burst: runs on valve boundaries over the first line's columns, so a
# lost label moves a valve and an object left open joins them
BURST_AFTER = [
    [(8, 15, 2), (40, 47, 4), (64, 79, 1), (96, 103, 2)],
    [(12, 20, 4), (48, 50, 2), (100, 100, 3), (120, 127, 2)],
]


def runt_burst(scenario, rng):
    # ladder on the tables that BIST cleared
    sparse_table(scenario, hm.TABLE_WEIGHTS, 0, band_select_weights(0))
    words, threshold = ladder_coefficients()
    sparse_table(scenario, hm.TABLE_COEFFICIENTS, 0, words)
    scenario.fill(IDENTITY_WORD)
    scenario.write(hm.THRESHOLD, threshold)
    scenario.write(hm.REJECT, BURST_REJECT)
    scenario.write(hm.VALVE_MASK, 0xFFFF)
    scenario.write(hm.STATUS, hm.STICKY)
    enable(scenario)
    objects_before = scenario.model.object_count

    # full line, burst, full lines
    wanted = label_row(BURST_FIRST)
    labels = scenario.line(ladder_line(wanted, 0, rng), steps=1, spacing=200)
    check_labels(scenario, labels, wanted, "bist burst")
    for _ in range(BURST_LINES):
        scenario.line([rng.randint(0, 4095)])
    closed = scenario.model.object_count - objects_before
    if closed != len(BURST_FIRST):
        raise SystemExit("bist: %d of %d objects closed in the burst" % (closed, len(BURST_FIRST)))
    for index, segments in enumerate(BURST_AFTER):
        wanted = label_row(segments)
        labels = scenario.line(ladder_line(wanted, 0, rng), steps=1, spacing=200)
        check_labels(scenario, labels, wanted, "bist burst")
        if index == 0:
            # inside the first line after the burst: every burst line counted and
            # the first line's objects closed
            scenario.read(hm.LINE_COUNT)
            scenario.read(hm.OBJECT_COUNT)
            scenario.read(hm.REJECT_COUNT)

    # a last one-sample line closes the objects of the full lines
    scenario.line([rng.randint(0, 4095)])
    scenario.drain(600)
    scenario.step(8, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.LINE_COUNT)
    scenario.read(hm.STATUS, mask=hm.STICKY)

    # nine waiting line ends
    wanted = label_row(BURST_AFTER[0])
    labels = scenario.line(ladder_line(wanted, 0, rng), steps=1, spacing=200)
    check_labels(scenario, labels, wanted, "bist nine ends")
    closed_before = scenario.model.object_count
    for _ in range(WAITING_LINES):
        scenario.line([rng.randint(0, 4095)])
    closed = scenario.model.object_count - closed_before
    if closed != len(BURST_AFTER[0]):
        raise SystemExit("bist: the empty ends after a full line close %d objects" % closed)
    scenario.drain(600)
    scenario.step(8, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.LINE_COUNT)
    return "burst of %d one-sample lines; objects closed %d, rejects %d" \
        % (BURST_LINES, scenario.model.object_count - objects_before, scenario.model.reject_count)


# -----------------------------------------------------------------------------
# run: shift
# -----------------------------------------------------------------------------

def shift():
    scenario = Scenario("shift", cam_phase_ps=2700)
    scenario.reset()
    scenario.read(hm.ID)
    scenario.wait_init()

    # valve 12 shows the round phase in test mode whatever the mask
    scenario.write(hm.VALVE_MASK, 0)
    scenario.mode(1, 1)
    scenario.shift(6000)
    scenario.mode(0, 0)
    scenario.reset()
    scenario.read(hm.VALVE_MASK)
    scenario.read(hm.ID)
    scenario.wait_init()
    scenario.read(hm.STATUS)

    # Functional cases after the power window, so that its times stay put.
    # Fill word 0 commits at every free cycle from 9 before to 8 after sample
    # 0 of a probe line, so words 1 and 2 cover the same range after it.
    rng = random.Random(1013)
    probe_setup(scenario)
    scenario.table_address(hm.TABLE_NONE, 0)
    outcomes = []
    for commit in [-9] + COMMIT_POSITIONS:
        commits, got = fill_case(scenario, rng, commit)
        outcomes.append("%s:%s" % (",".join("%d" % c for c in commits), got))
    scenario.drain(200)
    scenario.step(4, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)

    # fills while full-rate lines stream: one overtakes the reads inside pixel
    # 127, two span a line end at the longest fill time
    streams = []
    for taken, second in ((5417, 2731), (5461, 2733), (5461, 2732)):
        length, accepted, summary = stream_fill(scenario, rng, taken, second)
        streams.append("%d+%d %s %s" % (taken, length, "accepted" if accepted else "refused", summary))
    scenario.drain(200)
    scenario.step(4, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
    scenario.end()
    return scenario, "fill positions %s; streaming %s" % (" ".join(outcomes), "; ".join(streams))


# -----------------------------------------------------------------------------
# run: capture
# -----------------------------------------------------------------------------

def capture():
    scenario = Scenario("capture", cam_phase_ps=2700)
    scenario.mode(1, 0)

    # The scan enable pulse falls between turnaround pulses 10 and 11 and
    # must give two idle rounds, which shift every later MISO bit by two rounds.
    plan = scenario.capture_read(hm.ID, scan_after=10)

    # a second frame out of rst_n reads the mask, whose flops are on groups 0
    # to 2 while the register block is on group 3; the pulse falls in bits 15 to 0
    plan += scenario.capture_read(hm.VALVE_MASK, scan_after=36)

    scenario.mode(0, 0)
    scenario.reset()
    scenario.read(hm.ID)
    scenario.wait_init()

    # single writes to words 0 and 2 committing around sample 0 of a probe line
    rng = random.Random(1037)
    probe_setup(scenario)
    outcomes = []
    for commit in COMMIT_POSITIONS:
        for word in (0, 2):
            outcomes.append("%d@%d:%s" % (word, commit, single_case(scenario, rng, word, commit)))

    # The same after a full-rate line, whose reads fall in cycles -8 and -4
    # and whose end event reads word 0 in cycle -2.
    for word, commit in ((0, -6), (0, -3), (0, -1), (2, 5)):
        outcomes.append("%d@%d+:%s" % (word, commit, single_case(scenario, rng, word, commit, True)))
    scenario.drain(200)
    scenario.step(4, spacing=120)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.STATUS, mask=hm.WRITE_PENDING | hm.WRITE_REFUSED)
    scenario.end()
    return scenario, "%d test rounds; single writes %s" % (len(plan), " ".join(outcomes))


# -----------------------------------------------------------------------------
# run: valve_phase
# -----------------------------------------------------------------------------

def valve_phase():
    rng = random.Random(808)
    scenario = Scenario("valve_phase", cam_phase_ps=13700)
    start(scenario, valve_distance=10, reject=0x0001_000F, threshold=32)
    ladder_setup(scenario)

    # the timeline wraps while valves fire
    scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
    scenario.step(1016, spacing=10, check=False)
    scenario.step(1, spacing=60)
    enable(scenario)
    scenario.phase(True)
    for line in range(7):
        segments = []
        for group in range(16):
            begin = line - (line - group % 4) % 4
            if begin >= 0 and line - begin < 3 and begin + 2 < 6:
                segments.append((8 * group + 1, 8 * group + 6, rng.randint(1, 3)))
        wanted = label_row(segments)
        scenario.line(ladder_line(wanted, 0, rng), steps=2, spacing=rng.randint(150, 400))
    scenario.drain()
    scenario.step(2, spacing=97)

    # disabled valves read on, and show the current word when enabled again
    scenario.write(hm.CONTROL, hm.RX_ENABLE)
    scenario.step(2, spacing=97)
    scenario.write(hm.CONTROL, hm.RX_ENABLE | hm.VALVE_ENABLE)
    scenario.step(3, spacing=97)
    scenario.phase(False, minimum=6)
    scenario.read(hm.SLOT)

    # a second release, one clk period later in the cam_clk cycle
    scenario.step((-scenario.encoder) % 4, spacing=60)
    scenario.reset(align=0, offset_ps=6100)
    scenario.wait_init()
    scenario.write(hm.THRESHOLD, 32)
    scenario.write(hm.REJECT, 0x0001_000F)
    scenario.write(hm.VALVE_DISTANCE, 3)
    enable(scenario)
    scenario.phase(True)
    for line in range(3):
        segments = []
        if line < 2:
            segments = [(8 * group + 2, 8 * group + 5, 1) for group in range(line % 4, 16, 4)]
        scenario.line(ladder_line(label_row(segments), 0, rng), steps=1, spacing=211)
    scenario.drain()
    scenario.step(5, spacing=83)
    scenario.phase(False, minimum=3)
    scenario.end()
    return scenario, ""



# -----------------------------------------------------------------------------
# timed table commits
# -----------------------------------------------------------------------------

# Probe lines carry pixel 0 only, whose window score sums bands 0 to 5, that
# is table words 0, 1 and 2 of u_ct0.
PROBE_BANDS = 6
PROBE_LINE = hm.BANDS
PROBE_WORDS = 3

# second values of the words that single writes move back and forth
SINGLE_WORDS = {
    0: (hm.correction_entry(25, 0x2C00) << 32) | hm.correction_entry(60, 0x6800),
    2: (hm.correction_entry(90, 0x5400) << 32) | hm.correction_entry(10, 0x3000),
}

# the two fill patterns that fills alternate between
FILL_WORDS = [IDENTITY_WORD,
              (hm.correction_entry(35, 0x6000) << 32) | hm.correction_entry(70, 0x2A00)]

# commit positions around sample 0 of a line that starts out of idle; cycles
# 2 and 6 read words 1 and 2, so nothing commits there
COMMIT_POSITIONS = [c for c in range(-8, 9) if c not in (2, 6)]


def bist_clear(scenario):
    """A BIST run leaves every table at zero, which sparse loads build on."""
    scenario.write(hm.BIST, 1)
    scenario.wait(9500)
    scenario.poll(hm.STATUS, 0, hm.BIST_BUSY, frames=200)
    scenario.model.bist_done(0)
    scenario.wait_init()
    scenario.write(hm.STATUS, hm.BIST_DONE)


def probe_setup(scenario):
    bist_clear(scenario)
    weights = [0] * 64
    for band in range(PROBE_BANDS):
        weights[band * 2 + 1] = 0x1000 << 48
    sparse_table(scenario, hm.TABLE_WEIGHTS, 0, weights)
    coefficients, threshold = window_coefficients()
    sparse_table(scenario, hm.TABLE_COEFFICIENTS, 0, coefficients)
    scenario.write(hm.THRESHOLD, threshold)
    scenario.write(hm.REJECT, 0x0001_0001)
    scenario.write(hm.VALVE_DISTANCE, 4)
    scenario.fill(IDENTITY_WORD)
    enable(scenario)


def pixel_entries(table, pixel):
    entries = []
    for band in range(hm.BANDS):
        word = table[hm.correction_word_address(pixel, band)]
        entries.append((word >> (32 * (band & 1))) & ALL)
    return entries


def probe_label(model, samples, entries):
    corrected = hm.correct_pixel(samples, entries)
    x = hm.project_pixel(corrected, model.weights, 0)
    label, _ = hm.score_pixel(x, model.coefficients, 0, model.threshold, model.classes)
    return label


def probe_pixel(scenario, rng, used, old, new, what):
    """Samples in the window with the entries used and outside it with any
    other choice of the old or new word per word, word 0 also band by band."""
    options = []
    for word in range(PROBE_WORDS):
        bands = (2 * word, 2 * word + 1)
        choice = set()
        for first in (old, new):
            for second in (old, new):
                choice.add((first[bands[0]], second[bands[1]]))
        if word > 0:
            choice = set([(old[bands[0]], old[bands[1]]), (new[bands[0]], new[bands[1]])])
        options.append(sorted(choice))
    alternatives = []
    for first in options[0]:
        for second in options[1]:
            for third in options[2]:
                trial = list(first + second + third) + list(used[PROBE_BANDS:])
                if trial != list(used):
                    alternatives.append(trial)
    if not alternatives:
        raise SystemExit("%s: %s has no other outcome to tell apart" % (scenario.name, what))
    model = scenario.model
    for _ in range(4000):
        samples = [0] * hm.BANDS
        for band in range(PROBE_BANDS):
            samples[band] = rng.randint(150, 3000)
        for _ in range(24):
            total = sum(hm.correct_pixel(samples, used)[:PROBE_BANDS])
            if abs(total - WINDOW_TARGET) <= 8:
                break
            band = rng.randrange(PROBE_BANDS)
            gain = max(1, (used[band] >> 12) & 0xFFFF)
            samples[band] = max(0, min(4095, samples[band] + ((WINDOW_TARGET - total) * 16384) // gain))
        if probe_label(model, samples, used) != 1:
            continue
        if all(probe_label(model, samples, trial) != 1 for trial in alternatives):
            return samples
    raise SystemExit("%s: no samples tell the outcomes of %s apart" % (scenario.name, what))


def outcome_text(used, old, new):
    text = ""
    for band in range(PROBE_BANDS):
        if old[band] == new[band]:
            text += "-"
        else:
            text += "n" if used[band] == new[band] else "o"
    return text


def specified_outcome(word, commit, fill):
    """Old (o) or new (n) entry per band of words 0 to 2, by the commit table."""
    if word == 0:
        if fill or commit >= -1:
            return "oo"
        return "on" if commit == -2 else "nn"
    read = 2 if word == 1 else 6
    return "nn" if commit < read else "oo"


def single_case(scenario, rng, word, commit, streaming=False):
    """A single write to word 0 or 2 that commits in cycle commit of the probe
    line, which follows a full line at full rate where streaming is set."""
    model = scenario.model
    old_word = model.correction[word]
    new_word = SINGLE_WORDS[word] if old_word != SINGLE_WORDS[word] else IDENTITY_WORD
    taken = commit - 1
    lines = [(0, PROBE_LINE)]
    if streaming:
        lines.insert(0, (-STREAM_PERIOD, hm.SAMPLES))
    port = hm.TablePort(model.correction).run(lines, [(taken, False, word, new_word)])
    if port.commits[0][0] != commit:
        raise SystemExit("%s: write to word %d commits at %d, not %d" % (scenario.name, word,
                                                                       port.commits[0][0], commit))
    used = port.line_entries(len(lines) - 1, PROBE_LINE)
    old = pixel_entries(model.correction, 0)
    new = pixel_entries(port.table, 0)
    wanted = "--" * word + specified_outcome(word, commit, False) + "--" * (2 - word)
    got = outcome_text(used, old, new)
    if got != wanted:
        raise SystemExit("%s: write to word %d at %d gives %s, the commit table %s"
                         % (scenario.name, word, commit, got, wanted))
    samples = probe_pixel(scenario, rng, used, old, new, "word %d at %d" % (word, commit))
    scenario.table_address(hm.TABLE_CORRECTION, word)
    scenario.write(hm.TABLE_DATA_LO, new_word & ALL)
    timed_lines = [(0, samples, 1)]
    if streaming:
        timed_lines.insert(0, (-STREAM_PERIOD, [0] * hm.SAMPLES, 0))
    _, labels = scenario.timed(lines=timed_lines, writes=[(taken, hm.TABLE_DATA_HI, new_word >> 32)])
    check_labels(scenario, labels[-1][:1], [1], "word %d at %d" % (word, commit))
    scenario.line([0], steps=1)
    return got


def fill_case(scenario, rng, commit):
    """A fill whose word 0 commits in cycle commit of the probe line, words 1 and 2 after it."""
    model = scenario.model
    old_word = model.correction[0]
    new_word = FILL_WORDS[1] if old_word == FILL_WORDS[0] else FILL_WORDS[0]
    taken = commit - 1
    port = hm.TablePort(model.correction).run([(0, PROBE_LINE)], [(taken, True, 0, new_word)])
    commits = [cycle for (cycle, _) in port.commits[:PROBE_WORDS]]
    if commits[0] != commit:
        raise SystemExit("%s: fill word 0 commits at %d, not %d" % (scenario.name, commits[0], commit))
    used = port.line_entries(0, PROBE_LINE)
    old = pixel_entries(model.correction, 0)
    new = pixel_entries(port.table, 0)
    wanted = "".join(specified_outcome(word, commits[word], True) for word in range(PROBE_WORDS))
    got = outcome_text(used, old, new)
    if got != wanted:
        raise SystemExit("%s: fill at %s gives %s, the commit table %s" % (scenario.name, commits, got, wanted))
    samples = probe_pixel(scenario, rng, used, old, new, "fill at %d" % commit)
    scenario.write(hm.TABLE_DATA_LO, new_word & ALL)
    scenario.write(hm.TABLE_DATA_HI, new_word >> 32)
    _, labels = scenario.timed(lines=[(0, samples, 1)], writes=[(taken, hm.FILL, 1)])
    check_labels(scenario, labels[0][:1], [1], "fill at %d" % commit)
    scenario.line([0], steps=1)
    scenario.wait_write()
    return commits, got


# full-rate lines of the streaming fills, and their probe pixels
STREAM_PERIOD = 2 * (hm.SAMPLES + 1)
STREAM_PROBES = [(5, 40, 90, 127), (0, 20, 60, 100)]


def stream_fill(scenario, rng, taken, second):
    """A fill taken in cycle taken of the first of two full-rate lines, and a
    second fill taken second cycles after it, refused or accepted."""
    model = scenario.model
    old_word = model.correction[0]
    new_word = FILL_WORDS[1] if old_word == FILL_WORDS[0] else FILL_WORDS[0]
    lines = [(0, hm.SAMPLES), (STREAM_PERIOD, hm.SAMPLES)]
    posts = [(taken, True, 0, new_word), (taken + second, True, 0, new_word)]
    port = hm.TablePort(model.correction).run(lines, posts)
    length = port.fill_time(taken)
    if length > hm.STREAM_FILL_CYCLES:
        raise SystemExit("%s: fill taken at %d takes %d cycles, over the bound" % (scenario.name, taken, length))
    accepted = second >= length
    if port.outcomes[1][1] != accepted:
        raise SystemExit("%s: second fill outcome differs from the fill time" % scenario.name)

    # probe pixels of each line, bands 0 to 5 in the window with the entries used
    rows = []
    summary = []
    for index, probes in enumerate(STREAM_PROBES):
        used_line = port.line_entries(index, hm.SAMPLES)
        samples = [0] * hm.SAMPLES
        for pixel in probes:
            used = used_line[pixel * hm.BANDS:(pixel + 1) * hm.BANDS]
            old = pixel_entries(model.correction, pixel)
            new = pixel_entries(port.table, pixel)
            samples[pixel * hm.BANDS:(pixel + 1) * hm.BANDS] = \
                probe_pixel(scenario, rng, used, old, new, "line %d pixel %d" % (index, pixel))
            summary.append("%d:%s" % (pixel, outcome_text(used, old, new)))
        rows.append(samples)

    scenario.write(hm.TABLE_DATA_LO, new_word & ALL)
    scenario.write(hm.TABLE_DATA_HI, new_word >> 32)
    scenario.write(hm.STATUS, hm.WRITE_REFUSED)
    reads = [(taken + second + 110, hm.STATUS, hm.WRITE_PENDING | hm.WRITE_REFUSED)]
    _, labels = scenario.timed(lines=[(at, row, 1) for ((at, _), row) in zip(lines, rows)],
                               writes=[(taken, hm.FILL, 1), (taken + second, hm.FILL, 1)], reads=reads)
    for index, probes in enumerate(STREAM_PROBES):
        check_labels(scenario, [labels[index][pixel] for pixel in probes], [1] * len(probes),
                     "streaming fill line %d" % index)
    # the scorer ends its last pixel before the one-sample line's end comes
    scenario.wait(150)
    scenario.line([0], steps=1)
    scenario.wait_write()
    scenario.write(hm.STATUS, hm.WRITE_REFUSED)
    return length, accepted, " ".join(summary)


def idle_fill_count(scenario):
    """Two fills taken 2,048 and 2,049 cycles apart: refused, then accepted."""
    count = hm.IDLE_FILL_CYCLES
    for second in (count - 1, count):
        scenario.write(hm.STATUS, hm.WRITE_REFUSED)
        port, _ = scenario.timed(writes=[(0, hm.FILL, 1), (second, hm.FILL, 1)],
                                 reads=[(count + 110, hm.STATUS, hm.WRITE_PENDING | hm.WRITE_REFUSED)])
        if port.fill_time(0) != count or port.outcomes[1][1] != (second >= count):
            raise SystemExit("%s: idle fill time %d" % (scenario.name, port.fill_time(0)))
        scenario.wait_write()
    scenario.write(hm.STATUS, hm.WRITE_REFUSED)

# -----------------------------------------------------------------------------
# run: scenes
# -----------------------------------------------------------------------------

SCENE_THRESHOLD = 3000
SCENE_BANDS = 4

# trim bands of x0 and x1: weight of vector 0 or 1, step of x per sample unit
X0_UP = 4        # 0x1000, x0 += sample
X0_FINE = 5      # 64, x0 += sample / 64 before rounding
X0_DOWN = 7      # -32768, x0 -= 8 * sample
X1_UP = 6        # 0x1000, x1 += sample
X1_COARSE = 8    # 32767, x1 += about 8 * sample
LADDER_BAND = 12


def scene_weights(rng):
    """Vectors 2 to 7 take full-range weights on bands 0 to 3; x0 and x1 are set by trim bands."""
    weights = [[0] * hm.BANDS for _ in range(hm.VECTORS)]
    extremes = [32767, -32768]
    for vector in range(2, hm.VECTORS):
        for band in range(SCENE_BANDS):
            if band == vector % SCENE_BANDS:
                weights[vector][band] = extremes[(band + vector) % 2]
            else:
                weights[vector][band] = rng.randint(-32768, 32767)
    weights[0][X0_UP] = 0x1000
    weights[0][X0_FINE] = 64
    weights[0][X0_DOWN] = -32768
    weights[1][X1_UP] = 0x1000
    weights[1][X1_COARSE] = 32767
    words = [0] * 64
    for band in range(hm.BANDS):
        for phase in range(2):
            word = 0
            for lane in range(4):
                word |= (weights[2 * lane + phase][band] & 0xFFFF) << (16 * lane)
            words[band * 2 + phase] = word
    return words, weights


def scene_coefficients():
    """Class 0 scores the sum of x; classes 1 to 4 share x0 and differ by 0 to 3 times x1."""
    words = [0] * hm.TERMS
    for vector in range(hm.VECTORS):
        values = [256, 0, 0, 0, 0]
        if vector == 0:
            values = [256, 256, 256, 256, 256]
        elif vector == 1:
            values = [256, 256, 255, 254, 253]
        words[36 + vector] = coefficient_word(values[:hm.CLASSES])
    words[44] = coefficient_word([0] * hm.CLASSES, constant=True)
    return words


def set_x1(samples, value, rng):
    """x1 = value through bands X1_COARSE and X1_UP; False if out of reach."""
    for _ in range(8):
        coarse = max(0, min(4095, value // 8 - rng.randint(0, 400)))
        rounded = (32767 * coarse + 2048) >> 12
        up = value - rounded
        if 0 <= up <= 4095:
            samples[X1_COARSE] = coarse
            samples[X1_UP] = up
            return True
    return False


def set_x0(samples, value, rng):
    """x0 = value through bands X0_DOWN, X0_UP and X0_FINE."""
    fine = rng.randint(0, 4095)
    rounded = (64 * fine + 2048) >> 12
    down = max(0, (rounded - value + 7) // 8)
    up = value - rounded + 8 * down
    if not (0 <= down <= 4095 and 0 <= up <= 4095):
        return False
    samples[X0_FINE] = fine
    samples[X0_DOWN] = down
    samples[X0_UP] = up
    return True


def sparse_table(scenario, table, base, words):
    """Posts only the non-zero words: after BIST every table holds zeros."""
    address = None
    for index, word in enumerate(words):
        if word == 0:
            continue
        if address != base + index:
            scenario.table_address(table, base + index)
        if (word & ALL) != scenario.model.data_lo:
            scenario.write(hm.TABLE_DATA_LO, word & ALL)
        scenario.write(hm.TABLE_DATA_HI, word >> 32)
        address = base + index + 1


def scene_pixel(rng, weight_words, coefficient_words, kind):
    """Raw samples of one pixel whose scores sit where kind asks."""
    windows = {"tie_close": (1, 2730), "tie_exact": (0, 1), "tie_far": (9000, 30000)}
    columns = [[hm.weight_of(weight_words, 0, band, vector) for band in range(SCENE_BANDS)]
               for vector in range(hm.VECTORS)]
    for _ in range(20000):
        scale = rng.choice([1, 2, 4, 8, 16])
        samples = [0] * hm.BANDS
        for band in range(SCENE_BANDS):
            samples[band] = rng.randint(0, 4095) // scale
        rest = 0
        for vector in range(2, hm.VECTORS):
            acc = sum(samples[band] * columns[vector][band] for band in range(SCENE_BANDS))
            rest += hm.saturate((acc + 2048) >> 12, 16)
        if kind in windows:
            if rest > -300:
                continue
            low, high = windows[kind]
            x1 = rng.randint(low, high)
            if kind == "tie_exact":
                x1 = rng.choice([0, 1])
            x0 = SCENE_THRESHOLD + rng.randint(0, 63) - x1
        else:
            if rest < 100:
                continue
            margin = {"sum_at": 0, "sum_below": -1, "sum_solid": rng.randint(300, 900)}[kind]
            total = SCENE_THRESHOLD + margin - rest
            low, high = max(0, total - 4159), min(32767, total + 32760)
            if low > high:
                continue
            x1 = rng.randint(low, high)
            x0 = total - x1
        if not (set_x1(samples, x1, rng) and set_x0(samples, x0, rng)):
            continue
        x = hm.project_pixel(samples, weight_words, 0)
        label, scores = hm.score_pixel(x, coefficient_words, 0, SCENE_THRESHOLD, hm.CLASSES)
        lead = scores[0] - max(scores[1:])
        if kind == "sum_at" and label == 1 and sum(x) == SCENE_THRESHOLD and lead > 1 << 14:
            return samples, label
        if kind == "sum_below" and label == 0 and sum(x) == SCENE_THRESHOLD - 1 and lead > 1 << 14:
            return samples, label
        if kind == "sum_solid" and label == 1 and lead > 1 << 16:
            return samples, label
        if kind in windows and label == 2 and x[1] == x1 and min(scores[1:]) - scores[0] > 1 << 16:
            return samples, label
    raise SystemExit("scenes: no pixel found for %s" % kind)


def scenes():
    rng = random.Random(909)
    scenario = Scenario("scenes", cam_phase_ps=5300)
    # label 2 (class 1) objects of two pixels or more are rejected
    start(scenario, valve_distance=6, reject=0x0002_0002, threshold=SCENE_THRESHOLD)

    # BIST zeroes the tables; March C- needs 10 accesses per address, 10,240 cycles at least
    scenario.write(hm.BIST, 1)
    scenario.wait(9500)
    scenario.read(hm.STATUS, mask=hm.BIST_BUSY | hm.BIST_DONE)
    scenario.poll(hm.STATUS, 0, hm.BIST_BUSY, frames=200)
    scenario.model.bist_done(0)
    scenario.read(hm.BIST)
    scenario.wait_init()
    scenario.write(hm.STATUS, hm.BIST_DONE)

    weight_words, _ = scene_weights(rng)
    coefficient_words = scene_coefficients()
    sparse_table(scenario, hm.TABLE_WEIGHTS, 0, weight_words)
    sparse_table(scenario, hm.TABLE_COEFFICIENTS, 0, coefficient_words)
    sparse_table(scenario, hm.TABLE_WEIGHTS, 64, band_select_weights(LADDER_BAND))
    ladder = [0] * hm.TERMS
    # the ladder of the other runs times 25, lifted by 138 so that it meets the scene threshold
    ladder[43] = coefficient_word([400, 800, 1200, 1600, 2000][:hm.CLASSES])
    ladder[44] = coefficient_word([138, -12, -262, -612, -987][:hm.CLASSES], constant=True)
    sparse_table(scenario, hm.TABLE_COEFFICIENTS, 64, ladder)
    scenario.fill(IDENTITY_WORD)
    scenario.read(hm.STATUS, mask=hm.WRITE_REFUSED | hm.WRITE_PENDING)
    enable(scenario)

    zero = [0] * hm.BANDS

    def scene_line(index):
        """Single-pixel probes every fourth pixel, offset by two on odd lines."""
        offset = 0 if index % 2 == 0 else 2
        kinds = ["sum_at", "sum_below", "tie_close", "sum_at", "sum_below", "tie_exact"]
        if index < 4:
            # 32 objects in every line: 64 live ids, and each freed id is needed again
            kinds = ["sum_at", "tie_close", "sum_solid", "tie_exact"]
        pixels = [zero] * hm.PIXELS
        for probe in range(32):
            kind = kinds[(probe + index) % len(kinds)]
            pixels[4 * probe + offset] = scene_pixel(rng, weight_words, coefficient_words, kind)[0]
        return pixels

    for index in range(11):
        samples = [value for chunk in scene_line(index) for value in chunk]
        if index == 5:
            # two single-period stalls leave the three-word start margin at one word
            scenario.pause([(900, 1), (2600, 1)], underflow=False)
        if index == 7:
            scenario.pause([(1700, 40)], underflow=True)
        scenario.line(samples, steps=1, spacing=200)
        if index == 4:
            scenario.read(hm.STATUS, mask=hm.OBJECT_OVERFLOW)
        if index == 8:
            # RX_ENABLE is sampled at line start only: a short drop mid-line changes nothing
            scenario.write(hm.CONTROL, hm.VALVE_ENABLE)
            enable(scenario)
        if index == 9:
            scenario.write(hm.REJECT, 0x0002_000A)
            enable(scenario, recipe=1)
        if index in (5, 7):
            scenario.read(hm.STATUS, mask=hm.LINE_ERROR)
            scenario.write(hm.STATUS, hm.LINE_ERROR)
        if index % 2 == 1:
            scenario.read(hm.OBJECT_COUNT)

    # mixed-class objects of two lines; REJECT.MASK holds classes 1 and 3 only
    levels = {0: (0, 400), 1: (700, 1400), 2: (1700, 2400), 3: (2700, 3400), 4: (3620, 3800),
              5: (3880, 4095)}
    mixed = [((5, 1), (3, 2)), ((2, 2), (3, 1)), ((3, 3), (3, 4)), ((2, 4), (4, 3)),
             ((4, 5), (3, 4)), ((1, 2), (4, 5)), ((3, 1), (2, 4)), ((2, 5), (3, 2))]
    rows = [[0] * hm.PIXELS, [0] * hm.PIXELS]
    for spot, pair in enumerate(mixed):
        for row, (length, label) in enumerate(pair):
            for k in range(length):
                rows[row][16 * spot + 2 + k] = label
    for row in rows + [[0] * hm.PIXELS]:
        samples = []
        for position in range(hm.PIXELS):
            for band in range(hm.BANDS):
                if band == LADDER_BAND:
                    samples.append(rng.randint(*levels[row[position]]))
                else:
                    samples.append(rng.randint(0, 4095))
        labels = scenario.line(samples, steps=1, spacing=200)
        check_labels(scenario, labels, row, "scenes ladder")
    scenario.drain()
    scenario.step(8, spacing=120)
    scenario.read(hm.LINE_COUNT)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.REJECT_COUNT)
    scenario.read(hm.STATUS)

    # A one-sample line right after a full line ends the full line's objects
    # at its own end event. The end event reaches the scorer while the full
    # line's last pixel is still in it.
    row = label_row([(10, 13, 2), (70, 72, 4)])
    samples = []
    for position in range(hm.PIXELS):
        for band in range(hm.BANDS):
            samples.append(rng.randint(*levels[row[position]]) if band == LADDER_BAND else 0)
    labels = scenario.line(samples, steps=1, spacing=200)
    check_labels(scenario, labels, row, "scenes runt line")
    scenario.line([0], steps=1, spacing=200)
    scenario.drain(300)
    scenario.read(hm.OBJECT_COUNT)
    scenario.read(hm.LINE_COUNT)
    scenario.end()
    return scenario, "objects closed %d" % scenario.model.object_count


# -----------------------------------------------------------------------------
# main
# -----------------------------------------------------------------------------

RUNS = [workload, shift, spi, resets, bist, correction, recipe, objects, encoder, valve_phase,
        scenes, capture]


def main():
    only = sys.argv[1:]
    hm.CLASSES = package_classes()
    if hm.CLASSES not in (4, 5):
        raise SystemExit("the scenarios use four material classes; CLASSES is %d" % hm.CLASSES)
    os.makedirs(ROOT, exist_ok=True)
    with open(os.path.join(ROOT, "README"), "w") as handle:
        handle.write("Every file below this folder is generated by model/gen_cases.py.\n"
                     "Run python3 model/gen_cases.py to write them again.\n")
    for run in RUNS:
        if only and run.__name__ not in only:
            continue
        scenario, note = run()
        folder = os.path.join(ROOT, scenario.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        scenario.save(ROOT)
        cycles = estimate(scenario)
        print("%-12s ops %5d  samples %6d  steps %5d  frames %4d  about %6d cycles  %s"
              % (scenario.name, len(scenario.ops), len(scenario.samples), len(scenario.valves),
                 scenario.frames, cycles, note))
        if cycles > CYCLE_LIMIT:
            raise SystemExit("%s: estimated %d cycles, over the limit" % (scenario.name, cycles))


if __name__ == "__main__":
    main()
