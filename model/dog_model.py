# ============================================================================
# dog_model.py               Bit-exact model of the subsystem
# ============================================================================

from dataclasses import dataclass, field

STRIPES = 4
SLOTS = 1024
CELLS = 2048
COLUMNS = 32
ROWS = 64
FULL = 4095
LANES = 1
GROUP_READS = 16

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK256 = (1 << 256) - 1

MEASURE_BEATS = 512
RECORD_BEATS = 1024

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

REG_COMMIT = 0x04
REG_SEED = 0x08
REG_MOTION = 0x0C
REG_MASS = 0x10

RESET_SET = {REG_SEED: 0x00000001, REG_MOTION: 0x00000255, REG_MASS: 0x0000E608}


@dataclass(frozen=True)
class Config:
    seed: int
    pos_shift: int
    vel_shift: int
    birth_shift: int
    p_birth: int
    decay: int

    @classmethod
    def from_registers(cls, registers):
        motion = registers[REG_MOTION]
        mass = registers[REG_MASS]
        return cls(seed=registers[REG_SEED] & MASK32,
                   pos_shift=motion & 0xF,
                   vel_shift=(motion >> 4) & 0xF,
                   birth_shift=(motion >> 8) & 0xF,
                   p_birth=mass & 0xFF,
                   decay=(mass >> 8) & 0xFF)


class RegisterRing:

    def __init__(self):
        self.registers = dict(RESET_SET)
        self.committed = dict(RESET_SET)

    def write(self, address, data):
        data &= MASK32
        if address in RESET_SET:
            self.registers[address] = data
        elif address == REG_COMMIT and data & 1:
            self.committed = dict(self.registers)

    def config(self):
        return Config.from_registers(self.committed)


# ----------------------------------------------------------------------------
# Random numbers
# ----------------------------------------------------------------------------

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def generator_seed(seed, t, k, lane):
    value = (seed ^ ((t & 0xFFFF) << 16) ^ (k << 8) ^ lane) & MASK32
    return value if value else 1


class Generator:

    def __init__(self, seed, t, k, lane):
        self.state = generator_seed(seed, t, k, lane)

    def draw(self):
        self.state = xorshift32(self.state)
        return self.state


def stripe_generators(config, t, k, lanes):
    return [Generator(config.seed, t, k, lane) for lane in range(lanes)]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_particle(x, y, vx, vy, weight, valid=1, west=0, east=0, newborn=0):
    return ((x & 0x3FFF)
            | (y & 0x3FFF) << 14
            | (vx & 0x3FF) << 28
            | (vy & 0x3FF) << 38
            | (weight & 0xFFF) << 48
            | (valid & 1) << 60
            | (west & 1) << 61
            | (east & 1) << 62
            | (newborn & 1) << 63)


def particle_x(p):
    return p & 0x3FFF


def particle_y(p):
    return (p >> 14) & 0x3FFF


def particle_vx(p):
    return signed(p >> 28, 10)


def particle_vy(p):
    return signed(p >> 38, 10)


def particle_weight(p):
    return (p >> 48) & 0xFFF


def particle_valid(p):
    return (p >> 60) & 1


def cell_of(p):
    cx = (particle_x(p) >> 7) & 31
    cy = (particle_y(p) >> 7) & 63
    return COLUMNS * cy + cx


def pack_record(occ, free, share):
    return (occ & 0xFFF) | (free & 0xFFF) << 12 | (share & 0xFF) << 24


def record_free(record):
    return (record >> 12) & 0xFFF


def pack_measurement(occ, free):
    return (occ & 0xFF) | (free & 0xFF) << 8


# ----------------------------------------------------------------------------
# PREDICT
# ----------------------------------------------------------------------------

@dataclass
class Prediction:
    stayers: list = field(default_factory=list)
    west: list = field(default_factory=list)
    east: list = field(default_factory=list)
    leavers: list = field(default_factory=list)


def sat10(value):
    return max(-512, min(511, value))


def move(particle, r, config):
    nx = signed(r, 8) >> config.pos_shift
    ny = signed(r >> 8, 8) >> config.pos_shift
    nvx = signed(r >> 16, 8) >> config.vel_shift
    nvy = signed(r >> 24, 8) >> config.vel_shift

    vx = sat10(particle_vx(particle) + nvx)
    vy = sat10(particle_vy(particle) + nvy)
    x = particle_x(particle) + vx + nx
    y = particle_y(particle) + vy + ny
    return x, y, vx, vy


def predict(particles, k, config, generators):
    lanes = len(generators)
    result = Prediction()

    # Exchange groups of GROUP_READS read cycles, at least one a link
    group_slots = GROUP_READS * lanes
    groups = max(1, -(-len(particles) // group_slots))
    result.west = [[] for _ in range(groups)]
    result.east = [[] for _ in range(groups)]

    # Lane s mod LANES draws for slot s, so one pass in slot order keeps
    # each lane's draws in its own slot order.
    for slot, particle in enumerate(particles):
        r = generators[slot % lanes].draw()
        x, y, vx, vy = move(particle, r, config)

        inside = 0 <= x < 16384 and 0 <= y < 8192
        destination = (x >> 12) & 3 if inside else None
        record = pack_particle(x, y, vx, vy, particle_weight(particle),
                               west=int(x < 0), east=int(x >= 16384))

        # Routing
        if not inside or abs(destination - k) >= 2:
            result.leavers.append(record)
        elif destination == k - 1:
            result.west[slot // group_slots].append(record)
        elif destination == k + 1:
            result.east[slot // group_slots].append(record)
        else:
            result.stayers.append(record)

    return result


def alternate(from_west, from_east):
    order = []
    for group in range(max(len(from_west), len(from_east))):
        if group < len(from_west):
            order.extend(from_west[group])
        if group < len(from_east):
            order.extend(from_east[group])
    return order


def fill_copy_b(stayers, immigrants):
    kept = immigrants[:SLOTS - len(stayers)]
    copy_b = [None] * SLOTS
    for slot, particle in enumerate(stayers):
        copy_b[slot] = particle
    for i, particle in enumerate(kept):
        copy_b[SLOTS - 1 - i] = particle
    return copy_b, kept, len(immigrants) - len(kept)


# ----------------------------------------------------------------------------
# Counting, PREFIX and SCATTER
# ----------------------------------------------------------------------------

def count_cells(particles):
    counters = [0] * CELLS
    for particle in particles:
        counters[cell_of(particle)] += 1
    return counters


def prefix_sum(counters):
    pointers = []
    total = 0
    for count in counters:
        pointers.append(total)
        total += count
    return pointers


def scatter(read_order, pointers):
    pointers = list(pointers)
    copy_a = [None] * len(read_order)
    for particle in read_order:
        cell = cell_of(particle)
        copy_a[pointers[cell]] = particle
        pointers[cell] += 1
    return copy_a, pointers


# ----------------------------------------------------------------------------
# UPDATE
# ----------------------------------------------------------------------------

@dataclass
class CellUpdate:
    weight_sum: int
    predicted_occ: int
    predicted_free: int
    conflict: int
    occ: int
    free: int
    share: int
    newborn_mass: int
    persistent_mass: int
    factor: int

    def record(self):
        return pack_record(self.occ, self.free, self.share)


def update_cell(weight_sum, free_prev, measurement, config):
    o_p = min(FULL, weight_sum)
    f_p = min(FULL - o_p, (free_prev * config.decay) >> 8)

    oz8 = measurement & 0xFF
    fz8 = (measurement >> 8) & 0xFF
    oz = (oz8 << 4) | (oz8 >> 4)
    fz = (fz8 << 4) | (fz8 >> 4)
    fz = min(fz, FULL - oz)

    u_p = FULL - o_p - f_p
    conflict = (o_p * fz + f_p * oz + FULL) >> 12
    n_o = (o_p * (FULL - fz) + u_p * oz) >> 12
    n_f = (f_p * (FULL - oz) + u_p * fz) >> 12
    denominator = FULL - conflict

    # Full conflict leaves the cell unknown without a division
    if denominator == 0:
        occ = 0
        free = 0
    else:
        occ = min(FULL, (FULL * n_o) // denominator)
        free = min(FULL - occ, (FULL * n_f) // denominator)

    divisor = 256 * o_p + config.p_birth * (FULL - o_p)
    share = min(255, (256 * config.p_birth * (FULL - o_p)) // divisor) if divisor else 0
    newborn_mass = (occ * share) >> 8
    persistent_mass = occ - newborn_mass
    factor = min(65535, (4096 * persistent_mass) // weight_sum) if weight_sum else 0

    return CellUpdate(weight_sum, o_p, f_p, conflict, occ, free, share,
                      newborn_mass, persistent_mass, factor)


# ----------------------------------------------------------------------------
# NORMALIZE
# ----------------------------------------------------------------------------

def normalize(sums):
    total = sum(sums)
    if total == 0:
        return 0, 0, [0] * len(sums)

    scale = min((1 << 24) - 1, (3072 << 24) // total)
    unit_weight = max(1, min(FULL, (43691 * total) >> 27))
    quotas = [min(SLOTS, (s * scale) >> 24) for s in sums]
    return scale, unit_weight, quotas


# ----------------------------------------------------------------------------
# RESAMPLE
# ----------------------------------------------------------------------------

def birth_particle(k, cell, r, config, unit_weight):
    cx = cell % COLUMNS
    cy = cell // COLUMNS
    x = 128 * (COLUMNS * k + cx) + (r & 0x7F)
    y = 128 * cy + ((r >> 7) & 0x7F)
    vx = signed(r >> 14, 9) >> config.birth_shift
    vy = signed(r >> 23, 9) >> config.birth_shift
    return pack_particle(x, y, vx, vy, unit_weight, newborn=1)


def resample(k, copy_a, ends, cells, scale, unit_weight, quota, config, generators):
    lanes = len(generators)
    drawn = []
    births = 0

    accumulator = generators[0].draw() & 0xFFFFFF
    start = 0
    for cell in range(CELLS):
        update = cells[cell]

        # Persistent particles, then the birth entry
        entries = [(particle, min(FULL, (particle_weight(particle) * update.factor) >> 12))
                   for particle in copy_a[start:ends[cell]]]
        entries.append((None, update.newborn_mass))
        start = ends[cell]

        for particle, mass in entries:
            grown = (accumulator + mass * scale) & MASK48
            draws = (grown >> 24) - (accumulator >> 24)
            accumulator = grown
            for _ in range(draws):
                if len(drawn) >= quota:
                    break
                if particle is None:
                    r = generators[births % lanes].draw()
                    drawn.append(birth_particle(k, cell, r, config, unit_weight))
                    births += 1
                else:
                    drawn.append(pack_particle(particle_x(particle), particle_y(particle),
                                               particle_vx(particle), particle_vy(particle),
                                               unit_weight))

    return drawn, births


# ----------------------------------------------------------------------------
# Tile streams
# ----------------------------------------------------------------------------

@dataclass
class TileInput:
    header: int
    measurements: list
    particles: list
    records: list


def clamp_counts(header):
    return [min(SLOTS, (header >> (16 * k)) & 0x7FF) for k in range(STRIPES)]


def rotation(beats_per_stripe):
    remaining = list(beats_per_stripe)
    order = []
    while any(remaining):
        for k in range(STRIPES):
            if remaining[k]:
                order.append(k)
                remaining[k] -= 1
    return order


def split(data, width, count):
    mask = (1 << width) - 1
    return [(data >> (width * i)) & mask for i in range(count)]


def join(elements, width):
    data = 0
    for i, element in enumerate(elements):
        data |= element << (width * i)
    return data


def parse_input(beats):
    tiles = []
    position = 0
    while position < len(beats):
        header = beats[position]
        position += 1
        counts = clamp_counts(header)
        needed = MEASURE_BEATS + sum((n + 3) // 4 for n in counts) + RECORD_BEATS
        if position + needed > len(beats):
            raise ValueError("input stream ends inside a tile")

        measurements = [[] for _ in range(STRIPES)]
        for b in range(MEASURE_BEATS):
            measurements[b % STRIPES] += split(beats[position + b], 16, 16)
        position += MEASURE_BEATS

        # Only valid records take a slot
        particles = [[] for _ in range(STRIPES)]
        for k in rotation([(n + 3) // 4 for n in counts]):
            particles[k] += [p for p in split(beats[position], 64, 4) if particle_valid(p)]
            position += 1

        records = [[] for _ in range(STRIPES)]
        for b in range(RECORD_BEATS):
            records[b % STRIPES] += split(beats[position + b], 32, 8)
        position += RECORD_BEATS
        tiles.append(TileInput(header, measurements, particles, records))
    return tiles


def encode_input(tile):
    counts = clamp_counts(tile.header)
    beats = [tile.header]

    for b in range(MEASURE_BEATS):
        k = b % STRIPES
        first = 16 * (b // STRIPES)
        beats.append(join(tile.measurements[k][first:first + 16], 16))

    position = [0] * STRIPES
    for k in rotation([(n + 3) // 4 for n in counts]):
        group = tile.particles[k][position[k]:position[k] + 4]
        position[k] += 4
        beats.append(join(group + [0] * (4 - len(group)), 64))

    for b in range(RECORD_BEATS):
        k = b % STRIPES
        first = 8 * (b // STRIPES)
        beats.append(join(tile.records[k][first:first + 8], 32))

    last = [0] * (len(beats) - 1) + [1]
    return list(zip(last, beats))


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

@dataclass
class StripeResult:
    loaded: int = 0
    stayers: int = 0
    immigrants: int = 0
    discarded: int = 0
    leavers: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    weight_sum: int = 0
    quota: int = 0
    drawn: list = field(default_factory=list)
    births: int = 0


@dataclass
class TileResult:
    t: int
    stripes: list
    scale: int
    unit_weight: int
    beats: list

    @property
    def leavers(self):
        return sum(len(s.leavers) for s in self.stripes)


def process_tile(tile, config, t, lanes=LANES):
    stripes = [StripeResult() for _ in range(STRIPES)]
    generators = [stripe_generators(config, t, k, lanes) for k in range(STRIPES)]

    # PREDICT
    predictions = []
    for k in range(STRIPES):
        stripes[k].loaded = len(tile.particles[k])
        predictions.append(predict(tile.particles[k], k, config, generators[k]))

    # Exchange and copy B
    read_orders = []
    for k in range(STRIPES):
        from_west = predictions[k - 1].east if k > 0 else []
        from_east = predictions[k + 1].west if k < STRIPES - 1 else []
        immigrants = alternate(from_west, from_east)
        stayers = predictions[k].stayers
        _, kept, discarded = fill_copy_b(stayers, immigrants)

        stripe = stripes[k]
        stripe.stayers = len(stayers)
        stripe.immigrants = len(immigrants)
        stripe.discarded = discarded
        stripe.leavers = predictions[k].leavers
        read_orders.append(stayers + kept)

    # Counting, PREFIX, SCATTER and UPDATE
    copies = []
    for k in range(STRIPES):
        pointers = prefix_sum(count_cells(read_orders[k]))
        copy_a, ends = scatter(read_orders[k], pointers)
        copies.append((copy_a, ends))

        start = 0
        cells = []
        for cell in range(CELLS):
            weight_sum = sum(particle_weight(p) for p in copy_a[start:ends[cell]])
            start = ends[cell]
            cells.append(update_cell(weight_sum, record_free(tile.records[k][cell]),
                                     tile.measurements[k][cell], config))
        stripes[k].cells = cells
        stripes[k].weight_sum = sum(c.occ for c in cells)

    # NORMALIZE
    scale, unit_weight, quotas = normalize([s.weight_sum for s in stripes])

    # RESAMPLE
    for k in range(STRIPES):
        copy_a, ends = copies[k]
        stripe = stripes[k]
        stripe.quota = quotas[k]
        stripe.drawn, stripe.births = resample(k, copy_a, ends, stripe.cells, scale,
                                               unit_weight, quotas[k], config, generators[k])

    beats = output_beats(stripes, t)
    return TileResult(t, stripes, scale, unit_weight, beats)


# ----------------------------------------------------------------------------
# Output tile
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Beat:
    data: int
    last: int = 0
    leaver: int = 0

    def word(self):
        return (self.leaver << 257) | (self.last << 256) | (self.data & MASK256)


def output_beats(stripes, t):
    beats = []

    # Tile leavers, two of one stripe a beat
    pairs = [[s.leavers[i:i + 2] for i in range(0, len(s.leavers), 2)] for s in stripes]
    position = [0] * STRIPES
    for k in rotation([len(p) for p in pairs]):
        pair = pairs[k][position[k]]
        position[k] += 1
        beats.append(Beat(join(pair, 64), leaver=1))

    # Records
    for b in range(RECORD_BEATS):
        k = b % STRIPES
        first = 8 * (b // STRIPES)
        cells = stripes[k].cells[first:first + 8]
        beats.append(Beat(join([c.record() for c in cells], 32)))

    # Particles
    position = [0] * STRIPES
    for k in rotation([(len(s.drawn) + 3) // 4 for s in stripes]):
        group = stripes[k].drawn[position[k]:position[k] + 4]
        position[k] += 4
        beats.append(Beat(join(group + [0] * (4 - len(group)), 64)))

    # Trailer
    trailer = sum(len(s.leavers) for s in stripes) & 0xFFFF
    for k, stripe in enumerate(stripes):
        trailer |= (len(stripe.drawn) & 0xFFFF) << (16 * k + 16)
        trailer |= (stripe.discarded & 0xFFFF) << (16 * k + 80)
    trailer |= (t & 0xFFFF) << 144
    beats.append(Beat(trailer, last=1))
    return beats


# ----------------------------------------------------------------------------
# Subsystem
# ----------------------------------------------------------------------------

def run(ring_writes, input_beats, lanes=LANES):
    ring = RegisterRing()
    for address, data in ring_writes:
        ring.write(address, data)
    config = ring.config()

    tiles = parse_input([data for _, data in input_beats])
    return [process_tile(tile, config, t, lanes) for t, tile in enumerate(tiles)]
