#!/usr/bin/env python3
# ============================================================================
# test_model.py              Direct checks of the reference model
# ============================================================================

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dog_model import (Config, Generator, RegisterRing, TileInput, alternate,
                       birth_particle, cell_of, clamp_counts, encode_input,
                       fill_copy_b, generator_seed, join, normalize, pack_measurement,
                       pack_particle, parse_input, particle_vx, particle_weight, particle_vy, particle_x,
                       particle_y,
                       predict, prefix_sum, count_cells, process_tile, resample,
                       scatter, update_cell)

CONFIG = Config(seed=0x5EED, pos_shift=5, vel_shift=5, birth_shift=4, p_birth=16, decay=230)


class Mismatch(Exception):
    pass


def expect(actual, expected):
    if actual != expected:
        raise Mismatch("got %r, expected %r" % (actual, expected))


class FixedDraws:

    def __init__(self, values):
        self.values = list(values)
        self.taken = []

    def draw(self):
        value = self.values.pop(0)
        self.taken.append(value)
        return value


def particle_at(column, row, weight=1000, vx=0, vy=0):
    return pack_particle(128 * column + 64, 128 * row + 64, vx, vy, weight)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_xorshift_sequence():
    generator = Generator(1, 0, 0, 0)
    expect([generator.draw() for _ in range(5)],
           [270369, 67634689, 2647435461, 307599695, 2398689233])


def check_seed_forced_nonzero():
    expect(generator_seed(0x00010201, 1, 2, 1), 1)
    expect(generator_seed(0x5EED, 3, 2, 1), 0x5EED ^ 0x30000 ^ 0x200 ^ 1)


def check_ring_commit():
    ring = RegisterRing()
    ring.write(0x08, 0x1234)
    ring.write(0x0C, 0x0467)
    expect(ring.config().seed, 1)
    ring.write(0x04, 1)
    ring.write(0x10, 0xFF20)
    expect((ring.config().seed, ring.config().pos_shift, ring.config().vel_shift,
            ring.config().birth_shift, ring.config().p_birth, ring.config().decay),
           (0x1234, 7, 6, 4, 8, 230))


def check_update_ordinary_cell():
    cell = update_cell(2000, 1000, pack_measurement(0x80, 0x10), CONFIG)
    expect((cell.predicted_free, cell.conflict, cell.occ, cell.free, cell.share,
            cell.newborn_mass, cell.factor),
           (898, 577, 2879, 607, 15, 168, 5552))


def check_full_conflict_unknown():
    cell = update_cell(5000, 0, pack_measurement(0, 255), CONFIG)
    expect((cell.conflict, cell.occ, cell.free, cell.factor), (4095, 0, 0, 0))


def check_zero_weight_factor():
    cell = update_cell(0, 0, pack_measurement(255, 0), CONFIG)
    expect((cell.factor, cell.share, cell.occ > 0), (0, 255, True))


def check_zero_total_quotas():
    expect(normalize([0, 0, 0, 0]), (0, 0, [0, 0, 0, 0]))


def check_normalize_values():
    expect(normalize([768000, 768000, 768000, 768000]), (16777, 1000, [767, 767, 767, 767]))


def check_zero_quota_draws_nothing():
    copy_a = [particle_at(3, 4)]
    cells = [update_cell(0, 0, 0, CONFIG) for _ in range(2048)]
    cells[4 * 32 + 3] = update_cell(1000, 0, pack_measurement(200, 0), CONFIG)
    ends = prefix_sum(count_cells(copy_a))[1:] + [1]
    drawn, births = resample(0, copy_a, ends, cells, 1 << 20, 100, 0, CONFIG,
                             [Generator(1, 0, 0, 0)])
    expect((len(drawn), births), (0, 0))


def check_overflow_keeps_first():
    stayers = ["s%d" % i for i in range(1020)]
    immigrants = ["i%d" % i for i in range(10)]
    copy_b, kept, discarded = fill_copy_b(stayers, immigrants)
    expect((copy_b[1019:], kept, discarded), (["s1019", "i3", "i2", "i1", "i0"],
                                              ["i0", "i1", "i2", "i3"], 6))


def check_alternation_order():
    expect(alternate([["w0", "w1"], [], ["w2"]], [["e0"], ["e1", "e2"], ["e3"], ["e4"]]),
           ["w0", "w1", "e0", "e1", "e2", "w2", "e3", "e4"])
    expect(alternate([], [["e0", "e1"], ["e2"]]), ["e0", "e1", "e2"])


def check_scatter_stable():
    order = [particle_at(5, 1, weight=1), particle_at(2, 0, weight=2),
             particle_at(5, 1, weight=3), particle_at(2, 0, weight=4),
             particle_at(5, 1, weight=5)]
    copy_a, ends = scatter(order, prefix_sum(count_cells(order)))
    expect([(p >> 48) & 0xFFF for p in copy_a], [2, 4, 1, 3, 5])
    expect((ends[2], ends[37]), (2, 5))


def check_exit_flags():
    particles = [pack_particle(50, 4000, -100, 0, 7),
                 pack_particle(16380, 4000, 10, 0, 7),
                 pack_particle(100, 8190, 0, 5, 7),
                 pack_particle(20, 3, -30, -10, 7)]
    leavers = predict(particles, 0, CONFIG, [FixedDraws([0, 0, 0, 0])]).leavers
    expect([(particle_x(p), particle_y(p), (p >> 61) & 7) for p in leavers],
           [(16334, 4000, 1), (6, 4000, 2), (100, 8195, 0), (16374, 16377, 1)])
    leavers = predict(particles[1:2], 3, CONFIG, [FixedDraws([0])]).leavers
    expect([(particle_x(p), (p >> 61) & 7) for p in leavers], [(6, 2)])


def check_routing_and_noise():
    # r = 0x80 7F 10 F0: nx = -16 >> 5, ny = 16 >> 5, nvx = 127 >> 5, nvy = -128 >> 5
    particle = pack_particle(4090, 500, 511, 0, 9)
    result = predict([particle], 0, CONFIG, [FixedDraws([0x807F10F0])])
    expect((len(result.east[0]), len(result.stayers)), (1, 0))
    moved = result.east[0][0]
    expect((particle_x(moved), particle_y(moved), particle_vx(moved)),
           (4090 + 511 - 1, 500 - 4, 511))


def check_emigrant_groups():
    # Two lanes read 32 slots a group, so slots 0, 31, 32 and 70 fall in groups 0, 0, 1 and 2
    particles = [particle_at(8, 8) for _ in range(71)]
    for slot in (0, 31, 32, 70):
        particles[slot] = pack_particle(4000, 500, 200, 0, slot)
    result = predict(particles, 0, CONFIG, [FixedDraws([0] * 36), FixedDraws([0] * 35)])
    expect([[particle_weight(p) for p in group] for group in result.east], [[0, 31], [32], [70]])
    result = predict([], 1, CONFIG, [FixedDraws([])])
    expect((result.west, result.east), ([[]], [[]]))


def check_lane_draws():
    lanes = [FixedDraws([10, 11, 12]), FixedDraws([20, 21])]
    particles = [particle_at(8, 8) for _ in range(5)]
    predict(particles, 0, CONFIG, lanes)
    expect((lanes[0].taken, lanes[1].taken), ([10, 11, 12], [20, 21]))


def check_birth_fields():
    r = (0x155 << 23) | (0x0AB << 14) | (0x23 << 7) | 0x41
    birth = birth_particle(2, 3 * 32 + 5, r, CONFIG, 77)
    expect((particle_x(birth), particle_y(birth), particle_vx(birth), particle_vy(birth),
            (birth >> 60) & 15, (birth >> 48) & 0xFFF),
           (128 * 69 + 0x41, 128 * 3 + 0x23, 10, -11, 0b1001, 77))
    expect(cell_of(birth), 3 * 32 + 5)


def check_stream_round_trip():
    counts = (5, 0, 9, 1)
    particles = [[particle_at(k * 32 + 1, i) for i in range(n)] for k, n in enumerate(counts)]
    particles[2].append(0)
    tile = TileInput(join([5, 0, 2047, 1], 16), [[k] * 2048 for k in range(4)], particles,
                     [[k << 12] * 2048 for k in range(4)])
    beats = encode_input(tile)
    expect((len(beats), clamp_counts(tile.header)[2]), (1 + 512 + 2 + 0 + 256 + 1 + 1024, 1024))
    parsed = parse_input([data for _, data in beats])[0]
    expect([len(p) for p in parsed.particles], [5, 0, 9, 1])


def check_trailer_fields():
    tile = TileInput(0, [[0] * 2048 for _ in range(4)], [[], [], [], []],
                     [[0] * 2048 for _ in range(4)])
    result = process_tile(tile, CONFIG, 0x2A)
    trailer = result.beats[-1]
    expect((len(result.beats), trailer.data, trailer.last), (1025, 0x2A << 144, 1))


CHECKS = [
    check_xorshift_sequence,
    check_seed_forced_nonzero,
    check_ring_commit,
    check_update_ordinary_cell,
    check_full_conflict_unknown,
    check_zero_weight_factor,
    check_zero_total_quotas,
    check_normalize_values,
    check_zero_quota_draws_nothing,
    check_overflow_keeps_first,
    check_alternation_order,
    check_emigrant_groups,
    check_scatter_stable,
    check_exit_flags,
    check_routing_and_noise,
    check_lane_draws,
    check_birth_fields,
    check_stream_round_trip,
    check_trailer_fields,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % check.__name__)
            traceback.print_exc(limit=1)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
