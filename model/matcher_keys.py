#!/usr/bin/env python3
import argparse
import math
import random
from collections import Counter

DIRECTIONS = 64
PARTS = 4
TOTAL_BINS = 8
SLOTS = 512
PROBES = 4
LIST_WORDS = 256


def round_real(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


# the bins share the radii 8 to 56 px evenly
def bin_radius(bin):
    return 8 + 48 // TOTAL_BINS * bin


# crater field as the top testbench draws it
def crater_field(rng, count, max_bin, width, first_line, last_line, tries=4000):
    craters = []
    for _ in range(tries):
        if len(craters) >= count:
            break
        bin = rng.randint(0, max_bin)
        radius = bin_radius(bin)
        x = radius + 2 + rng.randint(0, 1000) / 1000 * (width - 2 * radius - 5)
        y = first_line + radius + 2 + rng.randint(0, 1000) / 1000 * (last_line - first_line - 2 * radius - 5)
        if x < 0 or y < 0 or y > last_line:
            continue
        if all(math.hypot(x - cx, y - cy) >= max(radius + bin_radius(cb) + 6, 28) for cx, cy, cb in craters):
            craters.append((x, y, bin))
    return craters


# edge image, votes of the circle tables, retire passes and merger
def detect(craters, width, height, threshold):
    pixels = {}
    for cx, cy, bin in craters:
        radius = bin_radius(bin)
        steps = math.ceil(2 * math.pi * radius / 0.6)
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            direction = round_real(angle * DIRECTIONS / (2 * math.pi)) % DIRECTIONS
            x = round_real(cx + radius * math.cos(angle))
            y = round_real(cy + radius * math.sin(angle))
            if 0 <= x < width and 0 <= y < height:
                pixels[(x, y)] = direction

    rows = (height - 1) // 8 + 1
    cols = 128
    counts = [[[0] * cols for _ in range(rows)] for _ in range(TOTAL_BINS)]
    for (x, y), direction in pixels.items():
        angle = 2 * math.pi * direction / DIRECTIONS
        for bin in range(TOTAL_BINS):
            vx = x + round_real(-bin_radius(bin) * math.cos(angle))
            vy = y + round_real(-bin_radius(bin) * math.sin(angle))
            if 0 <= vx < width and 0 <= vy < height:
                cell = counts[bin][vy >> 3]
                cell[vx >> 3] = min(255, cell[vx >> 3] + 1)

    def count(bin, row, col):
        return counts[bin][row][col] if 0 <= row < rows and 0 <= col < cols else 0

    def sub_cell(low, middle, high):
        return sum(1 for j in range(-3, 4) if 8 * (high - low) >= j * (low + middle + high))

    hits = {}
    limit = max(threshold, 1)
    for bin in range(TOTAL_BINS):
        pending = {}
        for lower in range(rows + 1):
            upper = lower - 1
            a = [count(bin, upper, col) for col in range(-1, cols + 1)]
            b = [count(bin, lower, col) for col in range(-1, cols + 1)]
            for col, stored in pending.items():
                m = a[col + 1]
                if m >= b[col] and m >= b[col + 1] and m >= b[col + 2]:
                    hits[(bin, upper, col)] = (m, sub_cell(a[col], m, a[col + 2]), sub_cell(stored, m, b[col + 1]))
            pending = {}
            if lower < rows:
                for col in range(cols):
                    m = b[col + 1]
                    if m >= limit and m > a[col] and m > a[col + 1] and m > a[col + 2] and m > b[col] and m >= b[col + 2]:
                        pending[col] = a[col + 1]

    def beats(first, second):
        return first[0] > second[0] or (first[0] == second[0] and first[1] < second[1])

    kept = {}
    for row in range(rows):
        best = {}
        for col in range(cols):
            for bin in range(TOTAL_BINS):
                if (bin, row, col) in hits and (col not in best or beats((hits[(bin, row, col)][0], bin), best[col])):
                    best[col] = (hits[(bin, row, col)][0], bin)
        for col, hit in best.items():
            if all(beats(hit, best[near]) for near in (col - 1, col + 1) if near in best):
                kept[(row, col)] = hit
    detections = []
    for row in range(rows):
        for col in range(cols):
            if (row, col) not in kept:
                continue
            hit = kept[(row, col)]
            near = [kept[(r, c)] for r in (row - 1, row + 1) for c in (col - 1, col, col + 1) if (r, c) in kept]
            if all(beats(hit, other) for other in near):
                _, sx, sy = hits[(hit[1], row, col)]
                detections.append((8 * col + sx, 8 * row + sy, hit[1]))
    return detections[:LIST_WORDS]


# two nearest neighbors, lower index first on equal distance
def neighbors(points, i):
    xi, yi = points[i][0], points[i][1]
    order = sorted((j for j in range(len(points)) if j != i),
                   key=lambda j: ((points[j][0] - xi) ** 2 + (points[j][1] - yi) ** 2, j))
    n1, n2 = order[0], order[1]
    u = (points[n1][0] - xi, points[n1][1] - yi)
    v = (points[n2][0] - xi, points[n2][1] - yi)
    d1 = u[0] ** 2 + u[1] ** 2
    d2 = v[0] ** 2 + v[1] ** 2
    dot = u[0] * v[0] + u[1] * v[1]
    return n1, n2, d1, d2, dot


def angle_code(d1, d2, dot):
    q = 1023 if d1 * d2 == 0 else min(1023, 1024 * dot * dot // (d1 * d2))
    return 1024 + q if dot >= 0 else 1023 - q


class Release10:
    name = "1.0"
    tolerance = (255, 255)
    early_end = True
    swapped_classes = False

    def codes(self, d1, d2, dot):
        fr = 2047 if d2 == 0 else min(2047, 2048 * d1 // d2)
        return fr, angle_code(d1, d2, dot)

    def key(self, fr, fa):
        return 16 * (fr >> 6) + (fa >> 7)

    def home(self, key):
        return key

    def probed_keys(self, fr, fa):
        kr, ka = fr >> 6, fa >> 7
        return [16 * r + a for r in range(kr - 1, kr + 2) if 0 <= r <= 31
                for a in range(ka - 1, ka + 2) if 0 <= a <= 15]

    # records of one detection, in the order found
    def chosen(self, candidates):
        return candidates


class HomeSlot(Release10):
    name = "1.0 with the home slot of 1.1"

    def home(self, key):
        return 37 * key % SLOTS


class Release11(Release10):
    name = "1.1"
    tolerance = (255, 128)
    early_end = False
    swapped_classes = True

    def codes(self, d1, d2, dot):
        fr = 2047 if d2 == 0 else min(2047, math.isqrt((d1 << 22) // d2))
        return fr, angle_code(d1, d2, dot)

    # ratio rows of 32 from 0.5 up, every lower ratio in row 0
    @staticmethod
    def ratio_row(fr):
        return max(0, (fr >> 5) - 32)

    def key(self, fr, fa):
        return 16 * self.ratio_row(fr) + (fa >> 7)

    def home(self, key):
        return 37 * key % SLOTS

    def probed_keys(self, fr, fa):
        ratio, angle = self.tolerance
        rows = range(self.ratio_row(max(0, fr - ratio)), self.ratio_row(min(2047, fr + ratio)) + 1)
        columns = range(max(0, fa - angle) >> 7, (min(2047, fa + angle) >> 7) + 1)
        return [16 * r + a for r in rows for a in columns]

    # the nearest candidate alone, the first found on a tie
    def chosen(self, candidates):
        return [min(candidates, key=lambda record: record[3])] if candidates else []


class Catalog:

    def __init__(self, rules):
        self.rules = rules
        self.slots = [None] * SLOTS
        self.classes = {}

    def run(self, key):
        return [(self.rules.home(key) + probe) % SLOTS for probe in range(PROBES)]

    # an empty slot ends a key under release 1.0, so only release 1.1 may move a stored triangle
    def insert(self, index, triangles):
        key = triangles[index][0]
        for slot in self.run(key):
            if self.slots[slot] is None:
                self.slots[slot] = index
                return True
        if self.rules.early_end:
            return False
        seen = set()

        def place(index):
            for slot in self.run(triangles[index][0]):
                if slot not in seen:
                    seen.add(slot)
                    if self.slots[slot] is None or place(self.slots[slot]):
                        self.slots[slot] = index
                        return True
            return False

        return place(index)

    # catalog triangle of every crater, from the true geometry
    def build(self, points):
        triangles = []
        for index, point in enumerate(points):
            self.classes[index] = point[2]
            n1, n2, d1, d2, dot = neighbors(points, index)
            fr, fa = self.rules.codes(d1, d2, dot)
            triangles.append((self.rules.key(fr, fa), index, n1, n2, fr, fa))
        stored = sum(self.insert(index, triangles) for index in range(len(points)))
        self.slots = [None if index is None else triangles[index] for index in self.slots]
        return stored

    def class_fits(self, crater, bin):
        return crater in self.classes and abs(self.classes[crater] - bin) <= 1

    # near-isosceles triangles may find their neighbors in either order
    def classes_pass(self, entry, bins):
        _, a, b, c, fr_slot, _ = entry
        if not self.class_fits(a, bins[0]):
            return False
        if self.class_fits(b, bins[1]) and self.class_fits(c, bins[2]):
            return True
        swap = self.rules.swapped_classes and fr_slot >= 2047 - self.rules.tolerance[0]
        return swap and self.class_fits(b, bins[2]) and self.class_fits(c, bins[1])

    # records (i, crater a, slot, distance), slot reads and candidates
    def lookup(self, points):
        records = []
        reads = 0
        candidates = 0
        if len(points) < 3:
            return records, reads, candidates
        ratio, angle = self.rules.tolerance
        self.detection_cycles = 0
        self.last_candidates = 0
        for i in range(len(points)):
            n1, n2, d1, d2, dot = neighbors(points, i)
            fr, fa = self.rules.codes(d1, d2, dot)
            reads_before, candidates_before = reads, candidates
            passed = []
            for key in self.rules.probed_keys(fr, fa):
                for slot in self.run(key):
                    reads += 1
                    entry = self.slots[slot]
                    if entry is None and self.rules.early_end:
                        break
                    if entry is None or entry[0] != key:
                        continue
                    _, a, b, c, fr_slot, fa_slot = entry
                    if abs(fr - fr_slot) > ratio or abs(fa - fa_slot) > angle:
                        continue
                    candidates += 1
                    if self.classes_pass(entry, (points[i][2], points[n1][2], points[n2][2])):
                        passed.append((i, a, slot, abs(fr - fr_slot) + 2 * abs(fa - fa_slot)))
            records += self.rules.chosen(passed)
            self.detection_cycles += detection_cycles(reads - reads_before, candidates - candidates_before)
            if i >= 4 * ((len(points) + 3) // 4 - 1):
                self.last_candidates += candidates - candidates_before
        return records, reads, candidates


# worst case from the start command to the last record, in the terms of the specification
def worst_cycles(n, reads, each, hold):
    batches = (n + 3) // 4
    last = n - 4 * (batches - 1)
    return max(n + 3 * each * n + 70 + hold, n + reads * n + 70 + hold, batches * (n + 4) + 3 * each * last + 66 + hold)


# release 1.1: a detection takes its slot reads and end entry, its crater reads, or its geometry, and the
# neighbor search streams the list once for each batch of four
def detection_cycles(reads, candidates):
    return max(reads + 2, 3 * candidates + 3, 52)


def cycles(n, each, last_candidates):
    return max(n + each + 72, (n + 3) // 4 * (n + 4) + 3 * last_candidates + 68)


def worst_cycles_11(n, reads):
    last = n - 4 * ((n + 3) // 4 - 1)
    return cycles(n, n * detection_cycles(reads, reads), last * reads)


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


# catalog craters at their rounded true centers, each detection's crater within 8 px
def scene(craters, detections):
    truth = [(round_real(x), round_real(y), bin) for x, y, bin in craters]
    owner = {}
    for index, (x, y, _) in enumerate(detections):
        for crater, (cx, cy, _) in enumerate(craters):
            if (x - cx) ** 2 + (y - cy) ** 2 <= 64:
                owner[index] = crater
    return craters, detections, truth, owner


# radii 8 to 38 px
def bench_field(seed):
    craters = crater_field(random.Random(seed), 16, 30 // (48 // TOTAL_BINS), 512, 0, 127)
    return scene(craters, detect(craters, 512, 128, 24))


# radii 8 to 56 px
def dense_field(seed):
    craters = crater_field(random.Random(seed), 256, TOTAL_BINS, 1024, 0, 1023, 20000)
    return scene(craters, detect(craters, 1024, 1024, 24))


# code errors of detections whose neighbors are the catalog's, in its order or swapped
def code_errors(rules, fields):
    owned = 0
    outside = 0
    errors = {rule.name: ([], []) for rule in rules}
    reached = {rule.name: 0 for rule in rules}
    swapped = {"all": 0, "within": 0, "rejected": 0, "recovered": 0}
    release = rules[1]
    ratio, angle = release.tolerance
    for _, detections, truth, owner in fields:
        owned += len(owner)
        for i, crater in owner.items():
            n1, n2, d1, d2, dot = neighbors(detections, i)
            t1, t2, e1, e2, true_dot = neighbors(truth, crater)
            order = (owner.get(n1), owner.get(n2))
            if order == (t2, t1):
                swapped["all"] += 1
                fr, fa = release.codes(d1, d2, dot)
                true_fr, true_fa = release.codes(e1, e2, true_dot)
                if abs(fr - true_fr) > ratio or abs(fa - true_fa) > angle:
                    continue
                fits = [abs(truth[c][2] - detections[j][2]) <= 1 for c, j in ((crater, i), (t1, n1), (t2, n2), (t1, n2), (t2, n1))]
                swapped["within"] += 1
                if not all(fits[:3]):
                    swapped["rejected"] += 1
                    swapped["recovered"] += true_fr >= 2047 - ratio and fits[0] and fits[3] and fits[4]
                continue
            if order != (t1, t2):
                continue
            for rule in rules:
                fr, fa = rule.codes(d1, d2, dot)
                true_fr, true_fa = rule.codes(e1, e2, true_dot)
                errors[rule.name][0].append(abs(fr - true_fr))
                errors[rule.name][1].append(abs(fa - true_fa))
                probed = rule.key(true_fr, true_fa) in rule.probed_keys(fr, fa)
                reached[rule.name] += probed and abs(fr - true_fr) <= rule.tolerance[0] and abs(fa - true_fa) <= rule.tolerance[1]
            fr, _ = rules[0].codes(d1, d2, dot)
            true_fr, _ = rules[0].codes(e1, e2, true_dot)
            outside += abs((fr >> 6) - (true_fr >> 6)) > 1
    count = len(errors[rules[0].name][0])
    print(f"right neighbors: {count} of {owned} detections, {count + swapped['all']} with those in swapped order, "
          f"ratio key outside the window of release 1.0: {100 * outside / count:.1f}%")
    for rule in rules:
        ratio_errors, angle_errors = errors[rule.name]
        limit_ratio, limit_angle = rule.tolerance
        print(f"release {rule.name} code error, median / 95% / 99%: ratio {percentile(ratio_errors, 0.5)} / "
              f"{percentile(ratio_errors, 0.95)} / {percentile(ratio_errors, 0.99)}, angle {percentile(angle_errors, 0.5)} / "
              f"{percentile(angle_errors, 0.95)} / {percentile(angle_errors, 0.99)}")
        print(f"release {rule.name} within {limit_ratio}/{limit_angle}: ratio {100 * sum(e <= limit_ratio for e in ratio_errors) / count:.1f}%, "
              f"angle {100 * sum(e <= limit_angle for e in angle_errors) / count:.1f}%, key probed and both "
              f"{100 * reached[rule.name] / count:.1f}%")
    print(f"swapped neighbors within {ratio}/{angle}: {swapped['within']}, fail the class check in order: "
          f"{swapped['rejected']}, pass it with the classes swapped: {swapped['recovered']}")
    return outside / count


BENCH_SEEDS = [1, 2, 3, 4, 5, 6, 7, 8]
DENSE_SEEDS = [1001, 1002, 1003, 1004]


def main():
    global TOTAL_BINS
    parser = argparse.ArgumentParser()
    parser.add_argument("--bins", type=int, choices=(1, 2, 3), default=2, help="radius bins per partition")
    TOTAL_BINS = PARTS * parser.parse_args().bins
    print(f"{TOTAL_BINS} radius bins of {48 // TOTAL_BINS} px")
    failures = []
    rules = [Release10(), Release11()]

    # bench fields of 16 craters
    print("bench fields, 512 x 128, 16 craters, threshold 24")
    print("seed  detections  matched 1.0  matched 1.1  wrong 1.0     wrong 1.1")
    totals = {rule.name: [0, 0, 0, 0] for rule in rules}
    rates = {rule.name: [] for rule in rules}
    for seed in BENCH_SEEDS:
        craters, detections, truth, owner = bench_field(seed)
        columns = []
        for rule in rules:
            catalog = Catalog(rule)
            catalog.build(truth)
            records, _, _ = catalog.lookup(detections)
            matched = len({a for i, a, _, _ in records if owner.get(i) == a})
            wrong = sum(1 for i, a, _, _ in records if owner.get(i) != a)
            rates[rule.name].append(matched / len(craters))
            for position, value in enumerate((matched, len(craters), wrong, len(records))):
                totals[rule.name][position] += value
            columns.append((matched, len(craters), wrong, len(records)))
        (m0, c0, w0, r0), (m1, c1, w1, r1) = columns
        print(f"{seed:4}  {len(detections):10}  {100 * m0 / c0:10.1f}%  {100 * m1 / c1:10.1f}%  "
              f"{w0:2}/{r0:<2} {100 * w0 / max(1, r0):5.1f}%  {w1:2}/{r1:<2} {100 * w1 / max(1, r1):5.1f}%")
    for rule in rules:
        matched, craters, wrong, records = totals[rule.name]
        print(f"release {rule.name}: matched {100 * matched / craters:.1f}% in all, worst field "
              f"{100 * min(rates[rule.name]):.1f}%, wrong {100 * wrong / records:.1f}% of {records} records")

    # code errors of detections whose neighbors are right
    print("40 bench fields")
    outside = code_errors(rules, [bench_field(seed) for seed in range(1, 41)])
    print("dense fields, 1,024 x 1,024, 256 craters of radius 8 to 56 px, threshold 24")
    dense = {seed: dense_field(seed) for seed in DENSE_SEEDS}
    code_errors(rules, dense.values())

    # near-isosceles case of bench field 38 in the eight-bin scale, found only with the classes swapped
    if TOTAL_BINS == 8:
        _, detections, truth, owner = bench_field(38)
        catalog = Catalog(rules[1])
        catalog.build(truth)
        records, _, _ = catalog.lookup(detections)
        index = detections.index((28, 68, 1))
        if not any(i == index and a == owner[index] for i, a, _, _ in records):
            failures.append("bench field 38: detection (28, 68) not matched to its crater")

    # dense catalogs of 256 triangles
    print("dense catalogs, 1,024 x 1,024, 256 craters of radius 8 to 56 px")
    print("seed  lost 1.0  lost 1.1  found 1.1  reads 1.1  candidates 1.1  cycles 1.1")
    losses = {rule.name: [] for rule in rules + [HomeSlot()]}
    ratios = []
    crowded = []
    for seed in DENSE_SEEDS:
        points = dense[seed][2]
        keys = Counter(rules[1].key(*rules[1].codes(*neighbors(points, index)[2:])) for index in range(len(points)))
        crowded.append(max(keys.values()))
        columns = []
        catalog = Catalog(HomeSlot())
        losses[catalog.rules.name].append(1 - catalog.build(points) / len(points))
        ratios += [rules[1].codes(*neighbors(points, index)[2:])[0] for index in range(len(points))]
        for rule in rules:
            catalog = Catalog(rule)
            stored = catalog.build(points)
            losses[rule.name].append(1 - stored / len(points))
            records, reads, candidates = catalog.lookup(points)
            kept = {entry[1] for entry in catalog.slots if entry is not None}

            # an equal triangle of another crater can take the record at distance 0
            found = sum(1 for i, _, _, distance in records if i in kept and distance == 0)
            columns.append((1 - stored / len(points), stored, found, reads, candidates))
        (l0, _, _, _, _), (l1, s1, f1, reads, candidates) = columns
        print(f"{seed:4}  {100 * l0:7.1f}%  {100 * l1:7.1f}%  {f1:4}/{s1:<4}  {reads:9}  {candidates:14}  {cycles(len(points), catalog.detection_cycles, catalog.last_candidates):10}")
        if f1 != s1:
            failures.append(f"dense field {seed}: {f1} of {s1} stored triangles found")
    for name, lost in losses.items():
        print(f"release {name}: lost {100 * sum(lost) / len(lost):.1f}% on average, {100 * max(lost):.1f}% at most")
    print(f"most triangles on one key of release 1.1: {', '.join(str(most) for most in crowded)}")
    print(f"ratio of distances below 0.5: {100 * sum(ratio < 1024 for ratio in ratios) / len(ratios):.1f}% of the triangles")

    # worst case of a full list
    print(f"worst case of 256 detections: release 1.0 {worst_cycles(256, 36, 18, 0)} cycles, 18 candidates each")
    worst = {}
    for tolerance in ((255, 128), (255, 255)):
        release = Release11()
        release.tolerance = tolerance
        rows = max(len({key >> 4 for key in release.probed_keys(fr, 1024)}) for fr in range(2048))
        columns = max(len({key & 15 for key in release.probed_keys(1536, fa)}) for fa in range(2048))
        keys = rows * columns
        worst[tolerance] = worst_cycles_11(256, 4 * keys)
        print(f"worst case of 256 detections: release 1.1 at tolerance {tolerance[0]}/{tolerance[1]} "
              f"{worst[tolerance]} cycles, {rows} by {columns} keys, {4 * keys} candidates each")

    # wider ratio tolerances than the register holds, for finding M2
    print("ratio tolerance  worst field  all fields  wrong records  worst list of 256")
    widened = {}
    for ratio in (255, 319, 383, 447, 511):
        release = Release11()
        release.tolerance = (ratio, 128)
        field_rates = []
        wrong = 0
        found = 0
        for seed in BENCH_SEEDS:
            craters, detections, truth, owner = bench_field(seed)
            catalog = Catalog(release)
            catalog.build(truth)
            records, _, _ = catalog.lookup(detections)
            field_rates.append(len({a for i, a, _, _ in records if owner.get(i) == a}) / len(craters))
            wrong += sum(1 for i, a, _, _ in records if owner.get(i) != a)
            found += len(records)
        rows = max(len({key >> 4 for key in release.probed_keys(fr, 1024)}) for fr in range(2048))
        columns = max(len({key & 15 for key in release.probed_keys(1536, fa)}) for fa in range(2048))
        widened[ratio] = min(field_rates)
        print(f"{ratio:15}  {100 * min(field_rates):10.1f}%  {100 * sum(field_rates) / len(field_rates):9.1f}%  "
              f"{100 * wrong / found:12.1f}%  {worst_cycles_11(256, 4 * rows * columns):17}")

    # recorded and specified figures, of the eight-bin scale
    if TOTAL_BINS != 8:
        for failure in failures:
            print("FAIL", failure)
        return 1 if failures else 0
    mean = sum(rates["1.0"]) / len(rates["1.0"])
    if not 0.18 <= mean <= 0.37:
        failures.append(f"release 1.0 matches {100 * mean:.1f}% on average, recorded 18 to 37%")
    if not 0.50 <= outside <= 0.65:
        failures.append(f"release 1.0 leaves {100 * outside:.1f}% outside its ratio window, recorded 57%")
    loss = sum(losses["1.0"]) / len(losses["1.0"])
    if not 0.08 <= loss <= 0.16:
        failures.append(f"release 1.0 loses {100 * loss:.1f}% of a dense catalog, recorded 10.8%")
    if worst_cycles(256, 36, 18, 0) != 16922:
        failures.append("release 1.0 worst case differs from the specification's 16,922 cycles")
    if worst != {(255, 128): 157768, (255, 255): 262216}:
        failures.append("release 1.1 worst cases differ from the specification's 157,768 and 262,216 cycles")
    if any(rate > widened[255] for rate in widened.values()):
        failures.append("a wider ratio tolerance raises the worst field, which the specification denies")
    for failure in failures:
        print("FAIL", failure)
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
