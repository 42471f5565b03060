#!/usr/bin/env python3
"""Writes every file of tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import minke_model as model

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SUM_PT_MAX = model.CONSTITUENTS * model.PT_MAX
TAU_MAX = (1 << model.TAU_BITS) - 1


class Source:
    """Fixed-seed random source.

    Only random() is drawn from, because it is the one method whose sequence
    Python keeps stable across versions, and no libm call is made, so the cases
    come out the same on every host.
    """

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def integer(self, low, high):
        span = high - low + 1
        if span <= (1 << 30):
            return low + int(self.generator.random() * span)
        value = 0
        for _ in range(3):
            value = (value << 20) | int(self.generator.random() * (1 << 20))
        return low + value % span

    def chance(self, probability):
        return self.generator.random() < probability

    def pick(self, items):
        return items[self.integer(0, len(items) - 1)]

    def normal(self):
        return sum(self.generator.random() for _ in range(12)) - 6.0

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.integer(0, i)
            items[i], items[j] = items[j], items[i]


def clip(value, low, high):
    return max(low, min(high, value))


def sort_jet(constituents):
    return model.pad_jet(sorted(constituents, key=lambda constituent: -constituent[0]))


# Jet sets

def boosted_jet(source, count):
    total = source.integer(1200, 6000)
    prongs = source.pick([1, 1, 2, 2, 2, 3, 3])

    weights = sorted((0.15 + source.uniform() for _ in range(prongs)), reverse=True)
    shares = [weight / sum(weights) for weight in weights]

    centres = [(source.integer(-20, 20), source.integer(-20, 20))]
    while len(centres) < prongs:
        eta = source.integer(-250, 250)
        phi = source.integer(-250, 250)
        if 40 * 40 <= eta * eta + phi * phi <= 250 * 250:
            centres.append((eta, phi))

    counts = [1] * prongs
    for _ in range(count - prongs):
        draw = source.uniform()
        prong = 0
        while prong < prongs - 1 and draw >= shares[prong]:
            draw -= shares[prong]
            prong += 1
        counts[prong] += 1

    constituents = []
    for share, centre, members in zip(shares, centres, counts):
        hardness = []
        for _ in range(members):
            draw = source.uniform()
            hardness.append(draw * draw * draw + 0.01)
        spread = source.integer(6, 30)
        for weight in hardness:
            pt = clip(int(share * total * weight / sum(hardness)), 1, model.PT_MAX)
            width = spread * (1.2 - 0.7 * weight / max(hardness))
            eta = clip(centre[0] + int(round(width * source.normal())), model.COORD_MIN, model.COORD_MAX)
            phi = clip(centre[1] + int(round(width * source.normal())), model.COORD_MIN, model.COORD_MAX)
            constituents.append((pt, eta, phi))
    return sort_jet(constituents)


def workload_jets():
    source = Source(101)
    return [(None, boosted_jet(source, source.integer(8, 32))) for _ in range(96)]


def full_jets():
    source = Source(202)
    return [(None, boosted_jet(source, 32)) for _ in range(16)]


def random_jets():
    source = Source(303)
    jets = []
    for _ in range(64):
        count = 32 if source.chance(0.4) else source.integer(1, 31)
        constituents = [(source.integer(1, model.PT_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX)) for _ in range(count)]
        jets.append((None, sort_jet(constituents)))
    return jets


def edge_jets():
    top = model.PT_MAX
    low = model.COORD_MIN
    high = model.COORD_MAX
    corners = [(low, low), (high, high), (low, high), (high, low)]
    tail = [(1, 40 * (k % 8) - 140, 30 * (k // 8) - 45) for k in range(31)]
    lopsided = [(500, 200, 0), (500, 203, 2), (500, 197, -2), (500, 201, -4),
                (500, 199, 4), (500, 205, 1), (500, 195, -1)]
    unsorted = [(50, 10, 10), (900, -30, 40), (20, 100, -100), (1200, 60, 0),
                (300, 0, -90), (5, 5, 5), (700, -100, -100), (10, 0, 0), (2000, 200, 200)]
    third_larger = [(500, -1, 2), (300, 0, 2), (300, 1, 2), (200, -2, 0), (100, -1, -2), (100, 0, -1)]
    square = [(250, 0, 0), (250, 20, 0), (250, 0, 20), (250, 20, 20),
              (250, 40, 0), (250, 40, 20), (250, 0, 40), (250, 20, 40)]

    jets = [
        ("all zero", []),
        ("one constituent", [(1000, 37, -81)]),
        ("one constituent, largest pT at a corner", [(top, low, high)]),
        ("two equal constituents", [(500, 20, 20), (500, 20, 20)]),
        ("centroid at +0.5 and -0.5", [(300, 0, 0), (300, 1, -1)]),
        ("centroid at +2.5 and -2.5", [(300, 2, -2), (300, 3, -3)]),
        ("centroid at -0.5 and +2.5", [(100, -1, 2), (100, 0, 3)]),
        ("centroid at -511.5 and +510.5", [(700, low, high - 1), (700, low + 1, high)]),
        ("seeder tie on the first index, assignment tie", [(400, 0, 0), (400, 10, 0), (400, -10, 0), (400, 5, 0)]),
        ("seeder tie across pT and distance", [(200, 0, 0), (200, 2, 0), (100, 30, 0), (100, 30, 4)]),
        ("assignment tie among three axes", [(300, 10, 0), (300, -10, 0), (300, 0, 10), (50, 0, 0)]),
        ("equal pT on a square lattice", square),
        ("equal pT on a line", [(250, 10 * k - 35, 0) for k in range(8)]),
        ("later cluster outgrows the first", [(1000, -200, 0)] + lopsided),
        ("unsorted constituents", unsorted),
        ("four corners", [(3000, low, low), (2000, high, high), (1000, low, high), (500, high, low)]),
        ("32 at largest pT, eight on each corner", [(top,) + corners[k % 4] for k in range(32)]),
        ("32 at largest pT, two opposite corners", [(top,) + corners[k % 2] for k in range(32)]),
        ("leading eight at largest pT, largest kT distance", [(top, low, low)] * 4 + [(top, high, high)] * 4),
        ("32 at largest pT on one corner", [(top, low, high)] * 32),
        ("tau2 equal to tau1", [(400, 0, 0)] * 8 + [(40, 100, 0), (40, -100, 0), (40, 0, 100), (40, 0, -100)]),
        ("tau3 above tau2", third_larger),
        ("axis with zero pT sum", [(800, 150, 150), (600, -150, -150)]),
        ("axis revived after a zero pT sum", [(400, 0, 0)] * 8 + [(100, 200, 0), (100, 180, 20)]),
        ("pT 1 tail", [(top, 0, 0)] + tail),
        ("ninth constituent far from the leading eight", [(900 - 50 * k, 5 * k, -3 * k) for k in range(8)]
         + [(100, -400, 400)]),
    ]
    return [(label, model.pad_jet(constituents)) for label, constituents in jets]


def ties_jets():
    ring = [(100, 5, 0), (100, 4, 3), (100, 3, 4), (100, 0, 5), (100, -3, 4), (100, -4, 3), (100, -5, 0),
            (100, 0, -5)]
    pairs = [(200, 10, 10)] * 2 + [(200, -10, 10)] * 2 + [(200, -10, -10)] * 2 + [(200, 10, -10)] * 2
    lattice = [(12, 16, 8), (12, 0, 0), (12, 8, 0), (6, 0, 0), (6, 0, 8), (6, 8, 8), (6, 8, 8), (6, 0, 16)]
    small = [(250, -3, 4), (250, -3, -2), (250, 2, -2), (250, 4, 4), (250, -2, 2), (250, -2, 3), (250, 1, -2),
             (250, 4, 3)]
    small_low = [(3, 0, 1), (3, -4, -4), (3, 2, 3), (3, 2, 1), (3, 1, 2), (3, 0, 4), (3, -4, 0), (3, -3, 2)]
    small_centre = [(250, -4, -2), (250, 2, -4), (250, 0, 0), (250, 3, -4), (250, -4, -3), (250, -3, -4),
                    (250, 1, -3), (250, -1, -4)]
    small_top = [(model.PT_MAX, 3, -4), (model.PT_MAX, 1, 3), (model.PT_MAX, -1, -4), (model.PT_MAX, 1, -3),
                 (model.PT_MAX, -3, 4), (model.PT_MAX, -1, 0), (model.PT_MAX, 2, -4), (model.PT_MAX, 3, -3)]
    zeros = [(900, 30, 0), (700, -30, 0), (500, 0, 30), (300, 0, -30), (100, 10, 10), (0, -200, -200),
             (0, 200, 200), (0, 5, -5)]

    # A zero-pT cluster is at kT distance 0 from every other one, so which cluster takes it changes no seed
    # position. Its own axis only matters to the constituents that follow it, so these jets carry pT after a
    # zero, which the engine takes as given.
    beside = [(300, 100, 0)] + [(100, 20, -10)] * 6 + [(0, 60, -10)]
    line = [(12000, 0, -1), (12000, 0, 1), (8000, 0, 1), (4000, 0, 1), (0, 0, 0), (0, 1, 0), (0, 1, 0), (0, -1, 1)]
    mixed = [(50, 3, 0), (1, 3, 0), (0, 3, 0), (50, 1, 0), (200, 1, 0), (200, 1, 0), (0, -1, 0), (0, -2, 0)]

    # Cluster 0 first moves onto a heavier duplicate, so the lowest label no longer sits on axis 0 when the
    # zero-pT axis looks for its partner. A late merge of that axis puts it among the three-axis seeds.
    moved_to_two = [(100, 0, 0), (50, 200, 0), (300, 0, 0), (0, -100, 100), (0, 50, -60), (0, -70, -30), (0, 90, 90),
                    (20, 0, 0)]
    moved_to_six = [(100, 0, 0), (50, 200, 0)] + [(30, 200, 0)] * 4 + [(300, 0, 0), (0, -100, 100)]
    apart = [(40, -100, 100), (40, 100, 50)]

    jets = [
        ("equal pT at equal distances on a ring", ring + [(10, 0, 0), (10, 40, 0), (5, 0, -40)]),
        ("duplicated pairs on a square", pairs + [(20, 0, 0), (20, 30, 0)]),
        ("two pT values on a lattice of step 8", lattice),
        ("equal pT on a lattice of step 1", small + [(20, 6, 0)]),
        ("pT 3 on a lattice of step 1", small_low),
        ("equal pT on a lattice of step 1 around the origin", small_centre),
        ("largest pT on a lattice of step 1", small_top),
        ("three zero-pT constituents in the leading eight", zeros),
        ("zero-pT eighth constituent beside six duplicates, pT after it",
         beside + [(50, 60, -10), (50, 62, -12), (50, 58, -8), (50, 61, -9)]),
        ("zero-pT constituents among equal pT on a line, pT after them",
         line + [(40, -1, 1), (40, -3, 1), (40, -1, 3)]),
        ("unsorted duplicates with zero pT, pT after them", mixed + [(30, -2, 0), (30, -4, 1), (30, -3, -2)]),
        ("zero-pT fourth constituent after cluster 0 moved to axis 2, pT after it", moved_to_two + apart),
        ("zero-pT eighth constituent after cluster 0 moved to axis 6, pT after it", moved_to_six + apart),
    ]
    return [(label, model.pad_jet(constituents)) for label, constituents in jets]


# Seeding jets

HARD_TAIL_SEED = 808
HARD_POOL = 6000
HARD_QUOTA = 48
HEAVY_P = 1 << 16

# Seeder faults that the hard jets must show at the ports, each one rule of the seeder broken another way
SEEDER_FAULTS = ["equal keys to the later proposal", "equal keys to the lower axis", "proposals from P of 2^16",
                 "keys cut to 52 bits", "d2 cut to 20 bits", "nearest by the higher label",
                 "equal P keeps the upper axis", "three-axis set in axis order"]


def proposal_seeds(c8, fault=None):
    """Seeds by the seeder's own method: state kept by axis, each live axis proposing its cluster and that of its
    nearest other live axis, and the smallest proposal merged. With no fault it gives the model's seeds."""
    pt = [constituent[0] for constituent in c8]
    axis = [constituent[1:] for constituent in c8]
    label = list(range(model.SEED_CONSTITUENTS))
    live = [True] * model.SEED_CONSTITUENTS
    sign = -1 if fault == "nearest by the higher label" else 1
    sets = {}
    while len(sets) < 3:
        proposals = []
        for k in range(model.SEED_CONSTITUENTS):
            if not live[k] or (pt[k] >= HEAVY_P and fault != "proposals from P of 2^16"):
                continue
            others = [w for w in range(model.SEED_CONSTITUENTS) if w != k and live[w]]
            nearest = min(others, key=lambda w: (model.distance2(axis[k], axis[w]), sign * label[w]))
            partner = min(others, key=lambda w: label[w]) if pt[k] == 0 else nearest

            # P^2 is held in 32 bits, which only a cluster of P 2^16 or more overflows
            d2 = model.distance2(axis[k], axis[nearest])
            if fault == "d2 cut to 20 bits":
                d2 %= 1 << 20
            key = (pt[k] * pt[k] % (1 << 32)) * d2
            if fault == "keys cut to 52 bits":
                key %= 1 << 52

            first, second = sorted((k, partner), key=lambda w: label[w])
            if pt[second] > pt[first] or (fault == "equal P keeps the upper axis" and pt[second] == pt[first]):
                keep, drop = second, first
            else:
                keep, drop = first, second
            if fault == "equal keys to the later proposal":
                order = (key, -k)
            elif fault == "equal keys to the lower axis":
                order = (key, k)
            else:
                order = (key, label[first], label[second])
            proposals.append((order, keep, drop, label[first], pt[k] + pt[partner]))

        _, keep, drop, low, merged = min(proposals)
        live[drop] = False
        label[keep] = low
        pt[keep] = merged
        members = [k for k in range(model.SEED_CONSTITUENTS) if live[k]]
        if fault != "three-axis set in axis order" or len(members) != 3:
            members.sort(key=lambda k: label[k])
        if len(members) <= 3:
            sets[len(members)] = [axis[k] for k in members]
        if len(members) == 2:
            lower, upper = members
            sets[1] = [axis[upper] if pt[upper] > pt[lower] else axis[lower]]
    return sets[1] + sets[2] + sets[3]


def ratios_from_seeds(jet, seeds, rounds):
    """The result word from given seeds. It only chooses jets, and every result written comes from process_jet."""
    axes = list(seeds)
    for _ in range(rounds):
        sums = [[0, 0, 0] for _ in axes]
        for constituent in jet:
            for members in model.AXIS_SETS:
                member = model.nearest_axis(constituent, axes, members)[0]
                sums[member][0] += constituent[0]
                sums[member][1] += constituent[0] * constituent[1]
                sums[member][2] += constituent[0] * constituent[2]
        axes = [axis if sum_pt == 0 else (model.refit_divide(sum_eta, sum_pt), model.refit_divide(sum_phi, sum_pt))
                for axis, (sum_pt, sum_eta, sum_phi) in zip(axes, sums)]
    taus = [sum(constituent[0] * model.nearest_axis(constituent, axes, members)[1] for constituent in jet)
            for members in model.AXIS_SETS]
    return (model.ratio(taus[1], taus[0]) << model.RATIO_BITS) | model.ratio(taus[2], taus[1])


def seeding_tail(source, c8):
    """Constituents no harder than the eighth, at midpoints of two leading axes or close to one, where a change of
    seeds moves them between axes."""
    last = c8[-1][0]
    if last == 0:
        return []
    tail = []
    for _ in range(model.CONSTITUENTS - model.SEED_CONSTITUENTS):
        first = source.pick(c8)
        second = source.pick(c8)
        if source.chance(0.5):
            eta = (first[1] + second[1]) // 2
            phi = (first[2] + second[2]) // 2
        else:
            eta = clip(first[1] + source.integer(-5, 5), model.COORD_MIN, model.COORD_MAX)
            phi = clip(first[2] + source.integer(-5, 5), model.COORD_MIN, model.COORD_MAX)
        tail.append((source.pick([last, source.integer(1, last)]), eta, phi))
    return tail


def hard_jets():
    """Leading eights from the seeder's hard set generator and seed, which continue that set past its own 3000,
    each with a tail. A jet is kept when its leading eight is one of the fixed ones, or when a seeder fault changes
    its result at R = 1 and fewer than HARD_QUOTA kept jets show that fault yet."""
    # imported here, because seeder_vectors imports this module
    from seeder_vectors import FIXED, HARD_SEED, hard_vectors

    source = Source(HARD_TAIL_SEED)
    shown = {fault: 0 for fault in SEEDER_FAULTS}
    jets = []
    for number, c8 in enumerate(hard_vectors(HARD_SEED, HARD_POOL)):
        jet = sort_jet(list(c8) + seeding_tail(source, c8))
        assert jet[:model.SEED_CONSTITUENTS] == list(c8)
        seeds = model.kt_seed(list(c8))
        result = model.process_jet(jet, 1)["result"]
        faults = []
        for fault in SEEDER_FAULTS:
            faulty = proposal_seeds(c8, fault)
            if faulty != seeds and ratios_from_seeds(jet, faulty, 1) != result:
                faults.append(fault)
        if number < len(FIXED) or any(shown[fault] < HARD_QUOTA for fault in faults):
            jets.append((None, jet))
            for fault in faults:
                shown[fault] += 1
    return jets, shown


# Unit vectors

def seeder_vectors(jet_sets, later_sets):
    source = Source(404)
    vectors = []

    for jets in jet_sets:
        for _, jet in jets:
            vectors.append(jet[:model.SEED_CONSTITUENTS])

    # tie patterns on small lattices
    for _ in range(150):
        step = source.pick([1, 2, 5, 10, 64])
        scale = source.pick([1, 3, 100, 4000])
        c8 = [(scale * source.pick([1, 1, 1, 2, 4]),
               step * source.integer(-1, 1), step * source.integer(-1, 1)) for _ in range(8)]
        vectors.append(sorted(c8, key=lambda constituent: -constituent[0]))

    # zero pT with nonzero coordinates
    for _ in range(40):
        vectors.append([(0 if source.chance(0.4) else source.integer(1, model.PT_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX)) for _ in range(8)])

    # unsorted and full range
    for _ in range(110):
        vectors.append([(source.integer(0, model.PT_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX),
                         source.integer(model.COORD_MIN, model.COORD_MAX)) for _ in range(8)])

    # largest pT on the corners
    corners = [(model.COORD_MIN, model.COORD_MIN), (model.COORD_MAX, model.COORD_MAX),
               (model.COORD_MIN, model.COORD_MAX), (model.COORD_MAX, model.COORD_MIN)]
    for _ in range(20):
        vectors.append([(model.PT_MAX,) + source.pick(corners) for _ in range(8)])

    # sets added later go last, so that earlier vectors keep their places
    for jets in later_sets:
        for _, jet in jets:
            vectors.append(jet[:model.SEED_CONSTITUENTS])

    unique = []
    seen = set()
    for c8 in vectors:
        key = tuple(c8)
        if key not in seen:
            seen.add(key)
            unique.append(c8)
    return unique


def refit_vectors():
    source = Source(505)
    vectors = [(0, 0, 0)]

    # every half-way quotient from -511.5 to 510.5, in eta and in phi
    halves = list(range(-1023, 1022, 2))
    partners = list(halves)
    source.shuffle(partners)
    for eta_half, phi_half in zip(halves, partners):
        half = source.integer(1, SUM_PT_MAX // 2)
        vectors.append((eta_half * half, phi_half * half, 2 * half))

    # one count either side of a half-way quotient
    for _ in range(100):
        half = source.integer(1, SUM_PT_MAX // 2)
        eta = source.pick(halves) * half + source.pick([-1, 1])
        phi = source.pick(halves) * half + source.pick([-1, 1])
        vectors.append((eta, phi, 2 * half))

    # limits of the quotient and of the sums
    for sum_pt in (1, 2, 3, 16383, SUM_PT_MAX - 1, SUM_PT_MAX):
        low = model.COORD_MIN * sum_pt
        high = model.COORD_MAX * sum_pt
        vectors += [(low, high, sum_pt), (high, low, sum_pt), (low + 1, high - 1, sum_pt),
                    (0, 0, sum_pt), (-1, 1, sum_pt), (sum_pt // 2, -(sum_pt // 2), sum_pt)]

    # small divisors
    for sum_pt in range(1, 9):
        for eta in range(-2 * sum_pt, 2 * sum_pt + 1):
            vectors.append((eta, -eta - 1, sum_pt))

    # anywhere in range
    for _ in range(150):
        sum_pt = source.integer(1, SUM_PT_MAX)
        vectors.append((source.integer(model.COORD_MIN * sum_pt, model.COORD_MAX * sum_pt),
                        source.integer(model.COORD_MIN * sum_pt, model.COORD_MAX * sum_pt), sum_pt))

    for sum_eta, sum_phi, sum_pt in vectors:
        assert 0 <= sum_pt <= SUM_PT_MAX
        assert model.COORD_MIN * sum_pt <= sum_eta <= model.COORD_MAX * sum_pt
        assert model.COORD_MIN * sum_pt <= sum_phi <= model.COORD_MAX * sum_pt
    return vectors


def ratio_vectors():
    source = Source(606)
    vectors = []

    # zero operands
    vectors += [(0, 0), (1, 0), (TAU_MAX, 0), (source.integer(1, TAU_MAX), 0)]
    vectors += [(0, 1), (0, 2), (0, TAU_MAX), (0, source.integer(1, TAU_MAX))]

    # equal, one below, one above
    for den in (1, 2, 3, 1023, 1024, 1025, 4096, TAU_MAX - 1):
        vectors += [(den, den), (den - 1, den), (den + 1, den)]
    vectors.append((TAU_MAX - 1, TAU_MAX))
    vectors.append((TAU_MAX, 1))
    vectors.append((TAU_MAX, TAU_MAX - 1))
    for _ in range(40):
        den = source.integer(2, TAU_MAX - 1)
        vectors += [(den, den), (den - 1, den), (den + 1, den)]
    for _ in range(20):
        den = source.integer(1, TAU_MAX >> 1)
        vectors.append((source.integer(den, TAU_MAX), den))

    # exactly on a step of 1/1024 and one count below it
    for step in [1, 2, 511, 512, 513, 1022, 1023] + [source.integer(1, 1023) for _ in range(150)]:
        den = source.pick([1024 * source.integer(1, (TAU_MAX >> 10)), source.integer(1025, TAU_MAX)])
        num = -((-step * den) >> 10)
        vectors += [(num, den), (num - 1, den)]

    # small divisors
    for den in range(1, 7):
        for num in range(den + 1):
            vectors.append((num, den))

    # anywhere, with magnitudes spread over 40 bits
    for _ in range(300):
        den = source.integer(1, (1 << source.integer(1, model.TAU_BITS)) - 1)
        num = source.integer(0, den)
        vectors.append((num, den))

    for num, den in vectors:
        assert 0 <= num <= TAU_MAX and 0 <= den <= TAU_MAX
        assert (num, den) != (TAU_MAX, TAU_MAX)
    return vectors


# Writers

def write_mem(directory, name, width, values, what, inputs):
    digits = (width + 3) // 4
    sentinel = (1 << (4 * digits)) - 1
    lines = [f"// Generated by {COMMAND} ({what}), do not edit"]
    for value in values:
        assert 0 <= value < (1 << width), (name, value)
        # an input word equal to the sentinel would end the bench's read early
        assert not inputs or value != sentinel, name
        lines.append(f"{value:0{digits}x}")
    lines.append("f" * digits)
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_detail(directory, name, jets, results):
    blocks = [f"Generated by {COMMAND}, do not edit. Refit rounds 3."]
    for number, ((label, jet), result) in enumerate(zip(jets, results)):
        blocks.append(model.format_detail(number, jet, result, label))
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of minke from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="output folder")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    hard, shown = hard_jets()
    print("gen_cases: hard jets " + ", ".join(f"{fault} {count}" for fault, count in shown.items()))
    missing = [fault for fault, count in shown.items() if count == 0]
    if missing:
        print(f"gen_cases: no hard jet shows {', '.join(missing)}", file=sys.stderr)
        return 1

    sets = {
        "workload": workload_jets(),
        "full": full_jets(),
        "edge": edge_jets(),
        "random": random_jets(),
        "ties": ties_jets(),
        "hard": hard,
    }

    # jets and results
    for name, jets in sets.items():
        payloads = []
        for _, jet in jets:
            payloads += model.jet_payloads(jet)
        write_mem(options.out, f"jets_{name}.mem", model.PAYLOAD_BITS, payloads,
                  f"{len(jets)} jets, eight beat payloads a jet", True)
        for rounds in (1, 2, 3):
            results = [model.process_jet(jet, rounds) for _, jet in jets]
            write_mem(options.out, f"results_{name}_r{rounds}.mem", 2 * model.RATIO_BITS,
                      [result["result"] for result in results],
                      f"{len(jets)} jets at R = {rounds}, counted from jets_{name}.mem "
                      "since fffff is also a result", False)
        write_detail(options.out, f"detail_{name}_r3.txt", jets, results)

    # seeder
    c8s = seeder_vectors([sets[name] for name in ("workload", "full", "edge", "random")], [sets["ties"]])
    inputs = [model.pack_group(c8) for c8 in c8s]
    outputs = [model.pack_axes(model.kt_seed(c8)) for c8 in c8s]
    write_mem(options.out, "seeder_in.mem", 8 * model.CONSTITUENT_BITS, inputs,
              f"{len(inputs)} vectors, eight constituents", True)
    write_mem(options.out, "seeder_out.mem", 120, outputs, f"{len(outputs)} vectors, six axes", False)

    # refit divider
    inputs = []
    outputs = []
    for sum_eta, sum_phi, sum_pt in refit_vectors():
        inputs.append((model.to_unsigned(sum_eta, 29) << 48) | (model.to_unsigned(sum_phi, 29) << 19) | sum_pt)
        if sum_pt == 0:
            outputs.append(1 << 20)
        else:
            eta = model.refit_divide(sum_eta, sum_pt)
            phi = model.refit_divide(sum_phi, sum_pt)
            outputs.append((model.to_unsigned(eta, 10) << 10) | model.to_unsigned(phi, 10))
    write_mem(options.out, "refit_in.mem", 77, inputs, f"{len(inputs)} vectors, sum_eta sum_phi sum_pt", True)
    write_mem(options.out, "refit_out.mem", 21, outputs, f"{len(outputs)} vectors, zero eta phi", False)

    # ratio
    vectors = ratio_vectors()
    write_mem(options.out, "ratio_in.mem", 80, [(num << 40) | den for num, den in vectors],
              f"{len(vectors)} vectors, num den", True)
    write_mem(options.out, "ratio_out.mem", 10, [model.ratio(num, den) for num, den in vectors],
              f"{len(vectors)} vectors, counted from ratio_in.mem since 3ff is also a result", False)


if __name__ == "__main__":
    sys.exit(main())
