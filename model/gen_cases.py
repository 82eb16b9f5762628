#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases from fixed seeds."""

import cmath
import math
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import upt_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

PILOT_LEVEL = 0.5
TURN = 65536.0


# Input stream

def control(opcode, fields, channel=0):
    return (15 << 77) | (channel << 73) | (opcode << 60) | fields


def data_beat(first, second, user, channel, order, kinds):
    return (model.pack_complex(first) | (model.pack_complex(second) << 32) | (user << 64)
            | (channel << 73) | (order << 77) | (kinds[0] << 81) | (kinds[1] << 83))


def quantize(value):
    def part(x):
        return max(-32768, min(32767, int(round(x * 32768))))
    return part(value.real), part(value.imag)


def q214(value):
    def part(x):
        return max(-32768, min(32767, int(round(x * 16384))))
    return part(value.real), part(value.imag)


def grid_point(rng, order):
    bits_i, bits_q = model.axis_bits(order)

    def axis(bits):
        if bits == 0:
            return 0
        return (2 * rng.randrange(1 << bits) + 1) * (1 << (14 - bits)) - (1 << 14)
    return axis(bits_i), axis(bits_q)


def state_item(theta, theta_integrator, tau, tau_integrator):
    return sum((field & 0xFFFF) << shift
               for field, shift in zip((theta, theta_integrator, tau, tau_integrator), (0, 16, 32, 48)))


class Slot:
    """One minislot as sent. The optional fields replace its generated
    samples, its channel gain, its first beat, or the user, channel and order
    of its later beats, which the block must ignore. A pilot scale sets the
    level of its pilots alone. An adjustment edits the generated samples,
    given the model at the symbol's start and the symbol's beats so far."""

    def __init__(self, user, order, kinds=None, samples=None, later_fields=None, first_beat=None, gain=None,
                 pilot_scale=1.0, adjust=None):
        self.user = user
        self.order = order
        self.kinds = kinds
        self.samples = samples
        self.later_fields = later_fields
        self.first_beat = first_beat
        self.gain = gain
        self.pilot_scale = pilot_scale
        self.adjust = adjust


class Link:
    """Truth of one user's path: gain, phase, phase slope and their drift."""

    def __init__(self, rng, channel, order, theta, omega=0.0, tau=0.0, nu=0.0, jitter=8.0, noise=None):
        self.rng = rng
        self.noise = noise
        self.channel = channel
        self.order = order
        self.theta = theta
        self.omega = omega
        self.tau = tau
        self.nu = nu
        self.jitter = jitter
        self.gain = (1 + rng.uniform(-0.003, 0.003)) * cmath.exp(1j * rng.uniform(-0.003, 0.003))

    def step(self):
        self.theta += self.omega + self.rng.gauss(0, self.jitter)
        self.tau += self.nu

    def rotation(self, k):
        return cmath.exp(2j * math.pi * (self.theta + self.tau * k / 64) / TURN)


class Response:
    """Frequency response of one channel, the part that the taps remove."""

    def __init__(self, rng):
        self.level = rng.uniform(0.8, 1.1)
        self.ripple = rng.uniform(0.04, 0.14)
        self.period = rng.uniform(50, 180)
        self.offset = rng.uniform(0, 2 * math.pi)
        self.static = rng.uniform(0, 2 * math.pi)

    def gain(self, minislot):
        ripple = 1 + self.ripple * cmath.exp(1j * (2 * math.pi * minislot / self.period + self.offset))
        return self.level * ripple * cmath.exp(1j * self.static)


class Case:
    def __init__(self, name, seed, noise=0.0005):
        self.name = name
        self.rng = random.Random(seed)
        self.noise = noise
        self.lines = []
        self.symbols = 0
        self.sent = []
        self.responses = {}
        self.polarity = {}
        self.patterns = {}
        self.links = {}
        self.expect_walks = None
        self.expect_repeats = None

    # Lines

    def beat(self, data):
        self.lines.append(("beat", data))

    def reset(self, width):
        self.lines.append(("reset", width))

    def write(self, target, first, items, upper=None):
        self.beat(control(model.OPCODE_WRITE, (target << 56) | (first << 44) | ((len(items) - 1) << 32)))
        for number, item in enumerate(items):
            self.beat(item | (upper(number) if upper else 0))

    def read(self, target, first, count):
        self.beat(control(model.OPCODE_READ, (target << 56) | (first << 44) | ((count - 1) << 32)))

    # Scene

    def add_channel(self, channel, pattern, polarity=None):
        self.responses[channel] = Response(self.rng)
        self.polarity[channel] = self.rng.getrandbits(32) if polarity is None else polarity
        self.patterns[channel] = pattern

    def add_user(self, user, channel, order, theta, omega=0.0, tau=0.0, nu=0.0, jitter=8.0, noise=None):
        self.links[user] = Link(self.rng, channel, order, theta, omega, tau, nu, jitter, noise)

    def tap(self, channel, minislot, error=0.001):
        miss = complex(self.rng.gauss(0, error), self.rng.gauss(0, error))
        return q214((1 + miss) / self.responses[channel].gain(minislot))

    def configure_polarity(self, channels):
        for channel in channels:
            self.write(model.TARGET_REGISTERS, 2 + channel, [self.polarity[channel]])

    def configure_taps(self, channel, first, count, error=0.001):
        items = [model.pack_complex(self.tap(channel, m, error)) for m in range(first, first + count)]
        self.write(model.TARGET_TAPS, (channel << 8) | first, items)

    def state(self, user, theta_error=10.0, tau_error=2.0):
        link = self.links[user]
        theta = int(round(link.theta + self.rng.gauss(0, theta_error)))
        tau = int(round(link.tau + self.rng.gauss(0, tau_error)))
        return state_item(model.wrap16(theta), int(round(link.omega)), model.sat16(tau), 0)

    def configure_states(self, users, theta_error=10.0, tau_error=2.0):
        users = sorted(users)
        start = 0
        while start < len(users):
            end = start
            while end + 1 < len(users) and users[end + 1] == users[end] + 1:
                end += 1
            items = [self.state(user, theta_error, tau_error) for user in users[start:end + 1]]
            self.write(model.TARGET_LOOP_STATE, users[start], items)
            start = end + 1

    # Symbols

    def symbol(self, channel, slots, frame_end=False, data_channel=None):
        for link in self.links.values():
            if link.channel == channel:
                link.step()

        response = self.responses[channel]
        polarity = self.polarity[channel]
        field_channel = channel if data_channel is None else data_channel
        sent = {}
        probe = model.run_lines(self.lines) if any(slot.adjust for slot in slots) else None
        self.beat(control(model.OPCODE_SYMBOL, (int(frame_end) << 8) | (len(slots) - 1), channel))
        start = len(self.lines)

        for m, slot in enumerate(slots):
            kinds = slot.kinds if slot.kinds is not None else self.patterns[channel](m)
            samples = slot.samples
            if samples is None:
                samples = self.samples(slot, m, kinds, response, polarity, sent)
            if slot.adjust is not None:
                samples = slot.adjust(probe, [data for _, data in self.lines[start:]], m, samples)
            for b in range(4):
                user, beat_channel, order = slot.user, field_channel, slot.order
                if b > 0 and slot.later_fields is not None:
                    user, beat_channel, order = slot.later_fields(b)
                data = data_beat(samples[2 * b], samples[2 * b + 1], user, beat_channel, order,
                                 kinds[2 * b:2 * b + 2])
                if b == 0 and slot.first_beat is not None:
                    data = slot.first_beat(data)
                self.beat(data)

        self.sent.append((channel, sent))
        self.symbols += 1

    def samples(self, slot, m, kinds, response, polarity, sent):
        link = self.links.get(slot.user)
        active = slot.order in range(1, 13)
        values = []
        for i in range(8):
            k = 8 * m + i
            kind = kinds[i]
            value = 0j
            if active and kind == model.KIND_DATA:
                point = grid_point(self.rng, slot.order)
                sent[k] = point
                value = complex(*point) / 32768
            elif active and kind == model.KIND_PILOT:
                value = slot.pilot_scale * (-PILOT_LEVEL if (polarity >> (k % 32)) & 1 else PILOT_LEVEL)
            elif active and kind == model.KIND_COMPLEMENTARY:
                value = slot.pilot_scale * self.rng.choice((-PILOT_LEVEL, PILOT_LEVEL))
            if link is not None and value != 0:
                gain = response.gain(m) if slot.gain is None else slot.gain
                value *= gain * link.gain * link.rotation(k)
            noise = self.noise if link is None or link.noise is None else link.noise
            value += complex(self.rng.gauss(0, noise), self.rng.gauss(0, noise))
            values.append(quantize(value))
        return values


def runs_of(users_and_counts, order_of):
    slots = []
    for user, count in users_and_counts:
        slots += [Slot(user, order_of(user)) for _ in range(count)]
    return slots


def random_split(rng, users, total, least=1):
    cuts = sorted(rng.sample(range(1, total), len(users) - 1))
    sizes = [b - a for a, b in zip([0] + cuts, cuts + [total])]
    if min(sizes) < least:
        return random_split(rng, users, total, least)
    return list(zip(users, sizes))


def highest_order(run_length):
    if run_length >= 40:
        return 12
    if run_length >= 10:
        return 10
    if run_length >= 4:
        return 8
    return 6


def fixed_pattern(kinds):
    return lambda m: list(kinds)


def with_tail(kinds, tail_from, last):
    def pattern(m):
        if m == last:
            return [kind if i < tail_from else model.KIND_EXCLUDED for i, kind in enumerate(kinds)]
        return list(kinds)
    return pattern


# Cases

def workload():
    case = Case("workload", 1101)
    rng = case.rng
    count = 238
    patterns = {0: [1, 0, 0, 0, 2, 0, 0, 0], 1: [0, 1, 0, 0, 0, 0, 2, 0],
                2: [2, 0, 0, 1, 0, 0, 0, 0], 3: [1, 0, 0, 0, 0, 0, 0, 2]}
    for channel, kinds in patterns.items():
        case.add_channel(channel, with_tail(kinds, 4, count - 1))

    def big():
        return rng.choice((-1, 1)) * rng.uniform(9500, 13000)

    # Delays reach about 15 ns. A user that crosses on phase keeps a small
    # delay, because its taps take the delay only at each minislot's centre.
    def delay(crossing):
        return rng.uniform(-300, 300) if crossing else rng.uniform(-3000, 3000)

    # Users of each channel
    case.add_user(0, 0, 8, big(), omega=6, tau=2500, nu=3)
    for user, order in zip(range(16, 21), (12, 10, 6, 8, 4)):
        crossing = user in (17, 19)
        theta = big() if crossing else rng.uniform(-5000, 5000)
        case.add_user(user, 1, order, theta, rng.uniform(-15, 15), delay(crossing), rng.uniform(-2, 2))
    second = list(range(64, 104))
    second_split = random_split(rng, second, count)
    flagged_second = set(rng.sample(second, 5))
    noisy_second = set(rng.sample([user for user, size in second_split if size >= 10], 3))
    for user, size in second_split:
        crossing = user in flagged_second
        theta = big() if crossing else rng.uniform(-5000, 5000)
        noise = 0.002 if user in noisy_second else None
        case.add_user(user, 2, rng.randrange(1, highest_order(size) + 1), theta,
                      rng.uniform(-15, 15), delay(crossing), rng.uniform(-2, 2), noise=noise)
    fixed = {37: 293, 120: 376, 201: 457}
    for user in range(256, 256 + count):
        crossing = user in fixed.values()
        theta = big() if crossing else rng.uniform(-4000, 4000)
        case.add_user(user, 3, rng.randrange(2, 9), theta, rng.uniform(-10, 10), delay(crossing), noise=0.0015)

    # Configuration
    case.configure_polarity(range(4))
    for channel in range(4):
        case.configure_taps(channel, 0, count)
    items = []
    for user in range(512):
        if user in case.links:
            items.append(case.state(user))
        else:
            items.append(state_item(rng.randrange(-3000, 3000), 0, rng.randrange(-500, 500), 0))
    case.write(model.TARGET_LOOP_STATE, 0, items)

    # Splits
    def order_of(user):
        return case.links[user].order
    splits = {0: [(0, count)], 1: [(16, 100), (17, 60), (18, 40), (19, 30), (20, 8)],
              2: second_split}
    pool = [user for user in range(256, 256 + count) if user not in fixed.values()]

    def third_split():
        slots = []
        start = rng.randrange(len(pool))
        bounds = [0] + sorted(fixed) + [count]
        for low, high in zip(bounds, bounds[1:]):
            m = low + (1 if low in fixed else 0)
            if low in fixed:
                slots.append((fixed[low], 1))
            while m < high:
                size = min(high - m, rng.randrange(8, 26))
                slots.append((pool[start % len(pool)], size))
                start += 1
                m += size
        return slots

    expected = []
    for number in range(24):
        channel = number % 4
        local = number // 4
        frame_end = local == 5 - channel
        if channel == 3:
            split = [(user, 1) for user in range(256, 256 + count)] if local == 0 else third_split()
        else:
            split = splits[channel]
        case.symbol(channel, runs_of(split, order_of), frame_end)
        if frame_end:
            users = {0: {0}, 1: {17, 19}, 2: flagged_second, 3: set(fixed.values())}[channel]
            expected.append((channel, len(users), len(users)))
    case.expect_walks = expected
    return case


def word_sharing():
    case = Case("word_sharing", 2202)
    rng = case.rng
    channel = 5
    count = 238
    case.add_channel(channel, fixed_pattern([1, 0, 0, 0, 2, 0, 0, 0]))

    # Pairs at minislots 20, 104 and 200 share a loop-state word and a tap
    # word. From the second symbol on, users 230, 300 and 301 (the fifth to
    # seventh crossings of the walk) also hold minislots 202 to 204, so tap
    # word 50 gets rotations with three users' figures. These second runs
    # follow the seventh crossing, so a walk that counted them toward its
    # limit of eight would leave minislots 203 and 204 alone. The third
    # symbol runs on the rotated taps.
    pairs = (20, 104, 200)
    flagged = {100 + m for m in pairs} | {101 + m for m in pairs} | {230}
    for m in range(count):
        user = 100 + m
        if user in flagged:
            theta = rng.choice((-1, 1)) * rng.uniform(9500, 13000)
        else:
            theta = rng.uniform(-4000, 4000)
        case.add_user(user, channel, rng.randrange(2, 11), theta, rng.uniform(-10, 10), rng.uniform(-300, 300))

    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(range(100, 100 + count))

    def slots(replace):
        users = [100 + m for m in range(count)]
        for m, user in replace.items():
            users[m] = user
        return [Slot(user, case.links[user].order) for user in users]

    shared = {202: 230, 203: 300, 204: 301}
    case.symbol(channel, slots({}))
    case.symbol(channel, slots({52: 150, **shared}), frame_end=True)
    case.symbol(channel, slots(shared))
    case.expect_walks = [(channel, len(flagged), len(flagged))]
    case.expect_repeats = [[230, 300, 301]]
    return case


def first_measurements(case):
    result = model.run_lines(case.lines)
    found = {}
    for measurement in result.measurements:
        found.setdefault(measurement["user"], measurement)
    return found


def tune_pilot_scales(build, targets, low=0.05, high=2.0, steps=40):
    """Finds for each user a pilot scale at which the energy of its first
    run is exactly the target. targets maps user to ("phase" or "slope",
    energy)."""
    bounds = {user: [low, high] for user in targets}

    def energies(scales):
        found = first_measurements(build(scales))
        return {user: found[user][kind + "_energy"] for user, (kind, _) in targets.items()}

    reached = energies({user: high for user in targets})
    short = [user for user, (_, energy) in targets.items() if reached[user] < energy]
    if short:
        raise SystemExit("pilot scale %.2f does not reach the level of users %s" % (high, short))
    for _ in range(steps):
        middle = {user: sum(bounds[user]) / 2 for user in targets}
        reached = energies(middle)
        for user, (_, energy) in targets.items():
            bounds[user][reached[user] >= energy] = middle[user]
    scales = {user: bounds[user][1] for user in targets}
    reached = energies(scales)
    missed = {user: reached[user] for user, (_, energy) in targets.items() if reached[user] != energy}
    if missed:
        raise SystemExit("pilot scales missed their levels: %s" % missed)
    return scales


# Pilot pass replayed for crafted samples

def residual_coefficient(probe, channel, user, m):
    theta, theta_integrator, tau, tau_integrator = probe.states[user]
    theta_predicted = model.wrap16(theta + theta_integrator)
    tau_predicted = model.sat16(tau + tau_integrator)
    rotation = model.rotator(model.phase_at(theta_predicted, tau_predicted, 8 * m + 4))
    return model.cmul(probe.taps[(channel, m)], rotation, 15)


def decoded_minislots(beats):
    minislots = []
    for m in range(len(beats) // 4):
        samples = []
        kinds = []
        for data in beats[4 * m:4 * m + 4]:
            samples += [model.unpack_complex(data), model.unpack_complex(data >> 32)]
            kinds += list(model.beat_kinds(data))
        minislots.append((samples, kinds))
    return minislots


def phase_sums(probe, channel, user, first, minislots, reference_decides=True):
    """Phase sums A(j) of a run that starts at minislot first, over the
    (samples, kinds) pairs given, under the state that the probe holds.
    Without reference_decides, every complementary pilot is decided by the
    prediction alone."""
    polarity = probe.polarity[channel]
    total = (0, 0)
    sums = []
    used_through = []
    any_used = False
    for j, (samples, kinds) in enumerate(minislots):
        m = first + j
        combined = residual_coefficient(probe, channel, user, m)
        used = [i for i in range(8) if kinds[i] in (model.KIND_PILOT, model.KIND_COMPLEMENTARY)][:2]
        for i in used:
            residual = model.cmul(samples[i], combined, 14)
            if kinds[i] == model.KIND_PILOT:
                negative = (polarity >> ((8 * m + i) % 32)) & 1
            elif reference_decides and j >= 3 and used_through[j - 3]:
                reference = model.normalize(*sums[j - 3], 16)
                negative = residual[0] * reference[0] + residual[1] * reference[1] < 0
            else:
                negative = residual[0] < 0
            value = model.negate(residual) if negative else residual
            total = (total[0] + value[0], total[1] + value[1])
        sums.append(total)
        any_used = any_used or bool(used)
        used_through.append(any_used)
    return sums


def narrowing_shift(total):
    shift = 0
    while not all(-32768 <= part >> shift <= 32767 for part in total):
        shift += 1
    return shift


def nearby(radius):
    offsets = [(di, dq) for di in range(-radius, radius + 1) for dq in range(-radius, radius + 1)]
    return sorted(offsets, key=lambda offset: (max(map(abs, offset)), offset))


def fine_reference_run(case, user, length, side, kinds, part):
    """A run whose last minislot but one starts with a complementary pilot set
    about 90 degrees from its reference R = A(j-3). The pilot of minislot j-3 is
    nudged until bit 5 of the given part of A(j-3) is set, and the complementary
    sample is picked so that its decision would change if that bit were
    clear. With a part of A(j-3) between 2^15 and 2^20, this shows that R
    keeps every bit above the narrowing shift s."""
    comp_pilot = [2, 0, 0, 0, 1, 0, 0, 0]
    channel = case.links[user].channel
    first = {}

    def earlier(beats, m):
        return decoded_minislots(beats)[first["m"]:m]

    def noting_first(step):
        def adjusted(probe, beats, m, samples):
            first.setdefault("m", m)
            return samples if step is None else step(probe, beats, m, samples)
        return adjusted

    # The perpendicular sample is large in this part only when the other part
    # of R is large, or clearing the bit hardly moves the metric.
    def nudge(probe, beats, m, samples):
        base = phase_sums(probe, channel, user, first["m"], earlier(beats, m) + [(samples, kinds)])[-1]
        combined = residual_coefficient(probe, channel, user, m)
        negative = (probe.polarity[channel] >> (8 * m % 32)) & 1

        def pilot(sample):
            residual = model.cmul(sample, combined, 14)
            return model.negate(residual) if negative else residual

        before = pilot(samples[0])
        for offset in nearby(32):
            sample = (samples[0][0] + offset[0], samples[0][1] + offset[1])
            after = pilot(sample)
            total = (base[0] + after[0] - before[0], base[1] + after[1] - before[1])
            wide = 2 * abs(total[1 - part]) >= max(map(abs, total))
            if 1 <= narrowing_shift(total) <= 5 and (total[part] >> 5) & 1 and wide:
                return [sample] + list(samples[1:])
        raise SystemExit("short_runs: no pilot of user %d sets bit 5 of its phase sum" % user)

    def balance(probe, beats, m, samples):
        total = phase_sums(probe, channel, user, first["m"], earlier(beats, m))[-3]
        shift = narrowing_shift(total)
        cleared = tuple(part & ~32 for part in total)
        combined = residual_coefficient(probe, channel, user, m)
        target = (16384 * cmath.exp(1j * (math.atan2(total[1], total[0]) + side * math.pi / 2))
                  / (complex(*combined) / 16384))
        centre = (int(round(target.real)), int(round(target.imag)))
        for offset in nearby(48):
            sample = (centre[0] + offset[0], centre[1] + offset[1])
            residual = model.cmul(sample, combined, 14)
            kept = residual[0] * (total[0] >> shift) + residual[1] * (total[1] >> shift)
            lost = residual[0] * (cleared[0] >> shift) + residual[1] * (cleared[1] >> shift)
            if (kept >= 0) != (lost >= 0):
                return [sample] + list(samples[1:])
        raise SystemExit("short_runs: no complementary sample of user %d sits on bit 5 of R" % user)

    order = case.links[user].order
    steps = {length - 5: nudge, length - 2: balance}
    slots = [Slot(user, order, kinds=list(comp_pilot if j == length - 2 else kinds),
                  adjust=noting_first(steps.get(j))) for j in range(length)]
    slots[length - 5].pilot_scale = 1.3
    return slots


def edge_second_run(case, user, length, first_sign):
    """A run of minislots that each start with a pilot and carry a
    complementary pilot second. From j = 3 on, the complementary sample is
    picked so that its metric q against R = A(j-3) is the smallest that has
    the wanted sign, and the sign alternates from minislot to minislot."""
    kinds = [1, 0, 0, 0, 2, 0, 0, 0]
    channel = case.links[user].channel
    first = {}

    def place(probe, beats, m, samples):
        first.setdefault("m", m)
        j = m - first["m"]
        if j < 3:
            return samples
        earlier = decoded_minislots(beats)[first["m"]:m]
        reference = model.normalize(*phase_sums(probe, channel, user, first["m"], earlier)[j - 3], 16)
        combined = residual_coefficient(probe, channel, user, m)
        positive = (j % 2 == 0) == (first_sign > 0)
        side = math.pi / 2 if positive else -math.pi / 2
        target = (16384 * cmath.exp(1j * (math.atan2(reference[1], reference[0]) + side))
                  / (complex(*combined) / 16384))
        centre = (int(round(target.real)), int(round(target.imag)))
        best = None
        for offset in nearby(48):
            sample = (centre[0] + offset[0], centre[1] + offset[1])
            residual = model.cmul(sample, combined, 14)
            metric = residual[0] * reference[0] + residual[1] * reference[1]
            if (metric >= 0) == positive and (best is None or abs(metric) < best[0]):
                best = (abs(metric), sample)
        if best is None or best[0] >= 1 << 15:
            raise SystemExit("short_runs: no complementary sample of user %d lies next to R" % user)
        return samples[:4] + [best[1]] + samples[5:]

    order = case.links[user].order
    return [Slot(user, order, kinds=list(kinds), adjust=place) for _ in range(length)]


def add_edge_symbol(case):
    """A fourth symbol, on channel 9, for the decisions that turn on R. User
    60 starts about 150 degrees off and sends pilots in its first three
    minislots and complementary pilots in its last four, so R and the
    prediction alone decide them differently. Users 61 and 62 carry a
    complementary pilot second in every minislot, set almost exactly at 90
    degrees from R from their fourth minislot on."""
    pilot_pilot = [1, 0, 0, 0, 1, 0, 0, 0]
    comp_comp = [2, 0, 0, 0, 2, 0, 0, 0]
    channel = 9
    far_user = 60
    edge_users = {61: 1, 62: -1}
    rng = case.rng
    case.add_channel(channel, fixed_pattern(pilot_pilot))
    for user in [far_user] + list(edge_users):
        case.add_user(user, channel, rng.randrange(2, 9), rng.uniform(-6000, 6000), rng.uniform(-10, 10),
                      rng.uniform(-300, 300))

    case.configure_polarity([channel])
    case.configure_taps(channel, 0, 27)
    case.configure_states(list(edge_users))
    link = case.links[far_user]
    case.write(model.TARGET_LOOP_STATE, far_user,
               [state_item(model.wrap16(int(round(link.theta)) + 27000), 0, int(round(link.tau)), 0)])

    order = link.order
    slots = [Slot(far_user, order, kinds=list(kinds)) for kinds in [pilot_pilot] * 3 + [comp_comp] * 4]
    for user, sign in edge_users.items():
        slots += edge_second_run(case, user, 10, sign)
    probe = model.run_lines(case.lines)
    case.symbol(channel, slots)

    # Every complementary pilot of user 60 must be decided the other way by the prediction alone
    beats = [data for _, data in case.lines[-4 * len(slots):]]
    minislots = decoded_minislots(beats)[:7]
    by_reference = phase_sums(probe, channel, far_user, 0, minislots)
    by_prediction = phase_sums(probe, channel, far_user, 0, minislots, reference_decides=False)
    for j in range(3, 7):
        apart = [b - a - (d - c) for a, b, c, d in zip(by_reference[j - 1], by_reference[j],
                                                       by_prediction[j - 1], by_prediction[j])]
        if max(map(abs, apart)) < 8192:
            raise SystemExit("short_runs: R and the prediction agree on minislot %d of user %d" % (j, far_user))


def short_runs():
    pilot_comp = [1, 0, 0, 0, 2, 0, 0, 0]
    comp_comp = [2, 0, 0, 0, 2, 0, 0, 0]
    bare = [0] * 8
    single = [0, 0, 0, 1, 0, 0, 0, 0]
    single_comp = [0, 0, 2, 0, 0, 0, 0, 0]
    crowded = [1, 2, 1, 2, 2, 1, 0, 0]
    silence = [(0, 0)] * 8

    runs = []
    for length in range(1, 6):
        runs.append([comp_comp] * length)
    for length in range(1, 6):
        runs.append([pilot_comp] * length)
    for length in range(1, 6):
        runs.append([(pilot_comp, comp_comp)[j % 2] for j in range(length)])
    runs += [
        [bare] * 4,
        [single],
        [bare, single, bare],
        [crowded, pilot_comp, crowded, crowded],
        [bare, bare, bare, comp_comp, single_comp, comp_comp, comp_comp],
        [pilot_comp, bare, pilot_comp, pilot_comp, bare],
        [single_comp] * 3,
    ]
    users = list(range(20, 20 + len(runs)))
    long_user = users[0]

    # Users that send nothing, and users whose pilots put the phase energy of
    # a one-pilot run or the slope energy of a two-pilot run next to its level
    next_user = users[-1] + 1
    silent = {next_user: [pilot_comp] * 3, next_user + 1: [comp_comp]}
    levels = model.LEVELS_RESET
    phase_level = levels & 0xFFFF
    slope_level = levels >> 16
    first_level_user = next_user + 2
    targets = {}
    for offset, energy in enumerate((phase_level - 1, phase_level, phase_level + 1)):
        targets[first_level_user + offset] = ("phase", energy)
    for offset, energy in enumerate((slope_level - 1, slope_level, slope_level + 1)):
        targets[first_level_user + 3 + offset] = ("slope", energy)
    gated_runs = {user: [single] if kind == "phase" else [single, single] for user, (kind, _) in targets.items()}

    # A user whose state starts about 150 degrees off, so that its phase sum
    # and its slope sum both point into the left half plane
    pilot_pilot = [1, 0, 0, 0, 1, 0, 0, 0]
    far_user = first_level_user + 6
    far_run = [pilot_pilot, comp_comp, pilot_pilot]

    # Runs with a complementary pilot on bit 5 of R. Near the truth R lies
    # close to the I axis, so only its Q part can be tested there. Users 54
    # and 55 start a quarter and a third of a turn off to test the I part.
    reference_runs = {far_user + 1: (5, 1, pilot_comp, 1), far_user + 2: (8, -1, pilot_comp, 1),
                      far_user + 3: (15, 1, pilot_comp, 1)}
    turned_runs = {far_user + 4: (5, 1, pilot_pilot, 0), far_user + 5: (8, -1, pilot_pilot, 0)}
    offsets = {far_user: 27000, far_user + 4: 16384, far_user + 5: -21845}

    def build(scales):
        case = Case("short_runs", 3303)
        rng = case.rng
        channel = 7
        case.add_channel(channel, fixed_pattern(pilot_comp))
        for user in users + list(silent) + list(targets) + [far_user] + list(reference_runs) + list(turned_runs):
            tau = 3900 if user == long_user else rng.uniform(-300, 300)
            case.add_user(user, channel, rng.randrange(2, 9), rng.uniform(-6000, 6000), rng.uniform(-10, 10), tau)

        case.configure_polarity([channel])
        case.configure_taps(channel, 0, 238)
        case.configure_states(list(case.links))
        for user, offset in offsets.items():
            link = case.links[user]
            case.write(model.TARGET_LOOP_STATE, user,
                       [state_item(model.wrap16(int(round(link.theta)) + offset), 0, int(round(link.tau)), 0)])

        def short_symbol(first):
            slots = []
            for user, run in zip(users, runs):
                slots += [Slot(user, case.links[user].order, kinds=list(kinds)) for kinds in run]
            for user, run in silent.items():
                slots += [Slot(user, case.links[user].order, kinds=list(kinds), samples=silence) for kinds in run]
            for user, run in gated_runs.items():
                slots += [Slot(user, case.links[user].order, kinds=list(kinds), pilot_scale=scales[user])
                          for kinds in run]
            if first:
                slots += [Slot(far_user, case.links[far_user].order, kinds=list(kinds)) for kinds in far_run]
                for user, shape in turned_runs.items():
                    slots += fine_reference_run(case, user, *shape)
            for user, shape in reference_runs.items():
                slots += fine_reference_run(case, user, *shape)
            return slots

        # The long run turns about 1.8 times across the symbol at a delay of 3,900
        case.symbol(channel, short_symbol(True))
        long_run = [Slot(long_user, case.links[long_user].order,
                         kinds=list(comp_comp if m % 10 == 9 else pilot_comp)) for m in range(238)]
        case.symbol(channel, long_run)
        case.symbol(channel, short_symbol(False), frame_end=True)
        case.expect_walks = [(channel, 0, 0)]
        return case

    case = build(tune_pilot_scales(build, targets))
    found = first_measurements(case)
    for user in silent:
        if found[user]["phase_valid"] or found[user]["slope_valid"]:
            raise SystemExit("short_runs: silent user %d gave a valid measurement" % user)
    far = found[far_user]
    if not (far["phase_valid"] and far["slope_valid"]
            and abs(far["error_theta"]) > 16384 and far["error_tau"] in (-32768, 32767)):
        raise SystemExit("short_runs: user %d measured %d and %d" % (far_user, far["error_theta"], far["error_tau"]))

    add_edge_symbol(case)
    return case


def frame_end_config():
    case = Case("frame_end_config", 4404)
    rng = case.rng
    channel = 2
    count = 80
    case.add_channel(channel, fixed_pattern([0, 1, 0, 0, 0, 2, 0, 0]))
    others = list(range(34, 40)) + list(range(42, 50))
    for user in range(30, 50):
        theta = 10500 if user == 40 else rng.uniform(-4000, 4000)
        case.add_user(user, channel, rng.randrange(2, 11), theta, rng.uniform(-10, 10), rng.uniform(-300, 300))

    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(range(30, 50))

    split = [(user, 4) for user in range(30, 34)] + [(40, 3), (41, 4)] + random_split(rng, others, count - 23)
    slots = runs_of(split, lambda user: case.links[user].order)
    case.symbol(channel, slots)
    case.symbol(channel, slots, frame_end=True)

    case.write(model.TARGET_LOOP_STATE, 41, [case.state(41)])
    case.write(model.TARGET_TAPS, (channel << 8) | 19, [model.pack_complex(case.tap(channel, 19))])
    case.read(model.TARGET_LOOP_STATE, 40, 2)
    case.read(model.TARGET_TAPS, (channel << 8) | 16, 4)
    case.read(model.TARGET_REGISTERS, 0, 18)

    case.symbol(channel, slots)
    case.expect_walks = [(channel, 1, 1)]
    return case


def reset_mid():
    case = Case("reset_mid", 5505)
    rng = case.rng
    channel = 4
    count = 100
    case.add_channel(channel, fixed_pattern([1, 0, 0, 0, 2, 0, 0, 0]))
    users = list(range(200, 210))
    for user in users:
        theta = 7000 if user == 203 else rng.uniform(-4000, 4000)
        case.add_user(user, channel, rng.randrange(2, 9), theta, rng.uniform(-10, 10), rng.uniform(-300, 300))
    slots = runs_of(random_split(rng, users, count, 4), lambda user: case.links[user].order)

    # Segment 0, with levels that leave runs under 11 minislots without a slope
    gains = 3 | (7 << 4) | (3 << 8) | (7 << 12) | (19 << 16) | (5 << 24)
    case.write(model.TARGET_REGISTERS, 0, [gains, 0x0C00_1800])
    case.write(model.TARGET_REGISTERS, 18, [(5120 << 16) | 0x0200])
    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(users)
    case.symbol(channel, slots)
    case.symbol(channel, slots, frame_end=True)
    case.symbol(channel, slots)
    case.reset(3)

    # Segment 1
    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(users)
    case.symbol(channel, slots)
    case.symbol(channel, slots, frame_end=True)
    case.expect_walks = [(channel, 1, 1), (channel, 0, 0)]
    return case


def reset_stall():
    case = Case("reset_stall", 6606)
    rng = case.rng
    channel = 9
    count = 120
    case.add_channel(channel, fixed_pattern([0, 0, 1, 0, 0, 0, 2, 0]))
    users = list(range(300, 312))
    for user in users:
        case.add_user(user, channel, rng.randrange(2, 11), rng.uniform(-4000, 4000),
                      rng.uniform(-10, 10), rng.uniform(-300, 300))
    slots = runs_of(random_split(rng, users, count, 3), lambda user: case.links[user].order)

    case.write(model.TARGET_REGISTERS, 0, [2 | (5 << 4) | (2 << 8) | (5 << 12) | (21 << 16) | (3 << 24)])
    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(users)
    case.symbol(channel, slots)
    case.symbol(channel, slots)
    case.reset(1)

    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(users)
    case.symbol(channel, slots)
    case.expect_walks = []
    return case


def record_backlog():
    case = Case("record_backlog", 7707)
    rng = case.rng
    patterns = {0: [1, 0, 0, 0, 2, 0, 0, 0], 1: [0, 1, 0, 0, 0, 0, 2, 0],
                2: [2, 0, 0, 1, 0, 0, 0, 0], 3: [1, 0, 0, 0, 0, 0, 0, 2]}
    for channel, kinds in patterns.items():
        case.add_channel(channel, fixed_pattern(kinds))
    crossing = list(range(40))
    for user in crossing:
        case.add_user(user, 0, rng.randrange(2, 9), rng.choice((-1, 1)) * rng.uniform(9500, 14000),
                      rng.uniform(-5, 5), rng.uniform(-200, 200))
    others = {1: list(range(100, 110)), 2: list(range(110, 120)), 3: list(range(120, 130))}
    for channel, users in others.items():
        for user in users:
            case.add_user(user, channel, rng.randrange(2, 11), rng.uniform(-4000, 4000),
                          rng.uniform(-10, 10), rng.uniform(-3000, 3000))

    case.configure_polarity(range(4))
    case.configure_taps(0, 0, 2 * len(crossing))
    for channel in (1, 2, 3):
        case.configure_taps(channel, 0, 238)
    case.configure_states(list(case.links))

    def order_of(user):
        return case.links[user].order
    splits = {channel: random_split(rng, users, 238, 5) for channel, users in others.items()}

    def frame_end(idle=()):
        slots = runs_of([(user, 2) for user in crossing], order_of)
        for user in idle:
            slots[2 * user].order = slots[2 * user + 1].order = 0
        case.symbol(0, slots, frame_end=True)

    # The first two walks fill the 16-record queue while the MAC stalls. Three
    # long symbols of other channels then keep the third walk more than 1,000
    # cycles clear of the stall's end, so the walks never wait. Users 16 to 23
    # have no minislot at the third frame end, so users 24 to 31 cross first.
    frame_end()
    frame_end()
    for channel in (1, 2, 3):
        case.symbol(channel, runs_of(splits[channel], order_of))
    frame_end(idle=range(16, 24))
    case.symbol(1, runs_of(splits[1], order_of))
    frame_end()
    frame_end()
    case.expect_walks = [(0, 40, 8), (0, 32, 8), (0, 16, 8), (0, 16, 8), (0, 8, 8)]
    return case


def config_readback():
    case = Case("config_readback", 8808)
    rng = case.rng
    channel = 15
    count = 256
    case.add_channel(channel, fixed_pattern([1, 0, 0, 0, 2, 0, 0, 0]))
    for other in range(15):
        case.polarity[other] = rng.getrandbits(32)

    # Reset values, and beats that are dropped
    case.read(model.TARGET_REGISTERS, 0, 20)
    for order in (0, 5, 12, 14):
        case.beat(data_beat((rng.randrange(-32768, 32768), 0), (0, 0), rng.randrange(512), rng.randrange(16),
                            order, (rng.randrange(4), rng.randrange(4))))
    for opcode in (0, 4, 9, 15):
        case.beat(control(opcode, rng.getrandbits(60), rng.randrange(16)))

    # Registers, with junk above each item and in the unused gain bits. The
    # levels leave runs of 20 minislots or fewer with neither phase nor slope.
    first_gains = 2 | (6 << 4) | (1 << 8) | (7 << 12) | (18 << 16) | (3 << 24)
    gains = 3 | (7 << 4) | (0 << 8) | (5 << 12) | (19 << 16) | (5 << 24)
    levels = (12000 << 16) | 50000
    registers = [first_gains | 0xF0E0_0000, 0x0C00_1A00] + [case.polarity[c] for c in range(16)] + [levels]

    def junk(number):
        if number == 1:
            return (15 << 77) | (1 << 60) | (0x3F << 32)
        return rng.getrandbits(21) << 64 | rng.getrandbits(32) << 32

    def junk_above_state(number):
        return (15 << 77) | (1 << 73) | rng.getrandbits(9) << 64
    case.write(model.TARGET_REGISTERS, 0, registers, upper=junk)
    case.write(model.TARGET_REGISTERS, 19, [0xDEAD_BEEF, 0x1234_5678])

    # The second item wraps to address 0 and replaces the first gains
    case.write(model.TARGET_REGISTERS, 0xFFF, [0x0BAD_F00D, gains | 0x3000_0000])
    case.write(3, 0, [0x1111_2222, (15 << 77) | (1 << 60) | 5])
    case.write(15, 0x123, [0x3333_4444])

    # Users and taps at the ends of their ranges, and addresses that wrap
    users = [0, 1, 5, 6, 7, 8, 12, 510, 511]
    flagged = 5
    for user in users:
        theta = 7600 if user == flagged else rng.uniform(-4000, 4000)
        case.add_user(user, channel, rng.randrange(2, 11), theta, rng.uniform(-10, 10), rng.uniform(-300, 300))
    case.configure_states([user for user in users if user not in (0, flagged, 511)])
    case.write(model.TARGET_LOOP_STATE, 0xFFF, [case.state(511), case.state(0)], upper=junk_above_state)
    case.write(model.TARGET_LOOP_STATE, 0xA00 | flagged, [case.state(flagged)])

    # Minislot 255 is written before 252 to 254, which share its tap word
    case.write(model.TARGET_TAPS, 0xFFF, [model.pack_complex(case.tap(channel, 255)), model.pack_complex((16384, -1))])
    case.configure_taps(channel, 0, count - 1)
    case.beat(data_beat((1, 2), (3, 4), 7, 15, 4, (0, 1)))

    # Readback
    case.read(model.TARGET_REGISTERS, 0, 20)
    case.read(model.TARGET_REGISTERS, 0xFFF, 2)
    case.read(3, 0, 2)
    case.read(15, 0xFFE, 3)
    case.read(model.TARGET_LOOP_STATE, 0xFFF, 2)
    case.read(model.TARGET_LOOP_STATE, flagged, 1)
    case.read(model.TARGET_LOOP_STATE, 0xE00 | flagged, 1)
    case.read(model.TARGET_TAPS, 0xF00, 1)
    case.read(model.TARGET_TAPS, 0xFFF, 2)
    case.read(model.TARGET_TAPS, 0xFFC, 4)

    # A symbol with the written values
    split = [(0, 20), (1, 30), (5, 26), (6, 40), (7, 30), (8, 40), (12, 34), (510, 20), (511, 16)]
    case.symbol(channel, runs_of(split, lambda user: case.links[user].order), frame_end=True)
    case.read(model.TARGET_LOOP_STATE, 510, 2)
    case.read(model.TARGET_TAPS, 0xFFC, 4)
    case.expect_walks = [(channel, 1, 1)]
    return case


def fine_loop():
    case = Case("fine_loop", 9909, noise=0.0004)
    rng = case.rng
    channel = 11
    case.add_channel(channel, fixed_pattern([1, 0, 0, 0, 0, 2, 0, 0]))
    orders = {400: 12, 401: 6, 402: 10, 403: 8, 404: 12, 405: 6}
    for user, order in orders.items():
        theta = 32650.0 if user == 400 else rng.uniform(-3000, 3000)
        omega = 40 if user == 400 else rng.choice((-1, 1)) * 20
        case.add_user(user, channel, order, theta, omega, tau=rng.uniform(-3000, 3000), nu=rng.uniform(-3, 3),
                      jitter=10)

    # States start off the truth in phase, slope and frequency
    case.configure_polarity([channel])
    case.configure_taps(channel, 0, 238, error=0.0005)
    items = []
    for user in orders:
        link = case.links[user]
        theta = int(round(link.theta + rng.choice((-1, 1)) * 60))
        tau = int(round(link.tau + rng.choice((-1, 1)) * 6))
        items.append(state_item(theta, 0, tau, 0))
    case.write(model.TARGET_LOOP_STATE, 400, items)

    splits = [
        [(400, 120), (401, 3), (402, 97), (403, 18)],
        [(402, 200), (405, 1), (404, 37)],
        [(404, 150), (401, 2), (400, 80), (405, 6)],
        [(403, 60), (400, 170), (401, 8)],
    ]
    for shift, split in zip((20, 18, 22, 17), splits):
        gains = 2 | (6 << 4) | (2 << 8) | (6 << 12) | (shift << 16) | (4 << 24)
        case.write(model.TARGET_REGISTERS, 0, [gains])
        case.symbol(channel, runs_of(split, lambda user: orders[user]))
    case.expect_walks = []
    return case


def orders():
    case = Case("orders", 10010)
    rng = case.rng
    channel = 13
    case.add_channel(channel, fixed_pattern([1, 3, 0, 0, 2, 0, 3, 0]))
    users = list(range(450, 462))
    for number, user in enumerate(users):
        theta = 11000 if user == 460 else rng.uniform(-4000, 4000)
        case.add_user(user, channel, number + 1, theta, rng.uniform(-10, 10), rng.uniform(-300, 300))
    case.add_user(462, channel, 12, 0.0)
    count = 55
    large = 45
    garbage = (52, 53)

    # Pilots of the full-scale run: polarity +1 at subcarrier 416 and -1 at 424
    case.polarity[channel] = (case.polarity[channel] & ~0x101) | 0x100
    case.configure_polarity([channel])
    case.configure_taps(channel, 0, count)
    case.configure_states(users + [462])
    large_tap = (32767, 32767)
    case.write(model.TARGET_TAPS, (channel << 8) | large, [model.pack_complex(large_tap)])
    case.write(model.TARGET_TAPS, (channel << 8) | garbage[0],
               [model.pack_complex((-32768, -32768)), model.pack_complex((32767, -32768))])

    def later_fields(b):
        return rng.randrange(512), rng.randrange(16), rng.randrange(16)

    def full_scale(first):
        extremes = ((32767, -32768), (-32768, -32768), (32767, 32767), (-32768, 32767))
        samples = [rng.choice(extremes) for _ in range(8)]
        samples[0] = samples[4] = (-32768, 0) if first else (32767, 0)
        return samples

    # Runs of every order, each followed by an excluded minislot of order 0, 13, 14 or 15
    def order_symbol(with_garbage):
        slots = [Slot(rng.randrange(512), 0)]
        for number, user in enumerate(users):
            order = number + 1
            for j in range(4 if user == 460 else 3):
                slots.append(Slot(user, order, later_fields=later_fields if j == 1 else None))
            slots.append(Slot(rng.randrange(512), (0, 13, 14, 15)[number % 4]))
            if user == 450:
                slots += [Slot(450, 1), Slot(450, 1)]
        for first in (True, False):
            if with_garbage:
                slots.append(Slot(462, 12, samples=full_scale(first)))
            else:
                slots.append(Slot(462, 0))
        slots.append(Slot(rng.randrange(512), 15))
        slots[large].gain = 0.9 * 16384 / complex(*large_tap)
        return slots

    def opcode_in_samples(data):
        return (data & ~(0xF << 60)) | (1 << 60)

    first = order_symbol(True)
    first[-1].first_beat = opcode_in_samples
    case.symbol(channel, first, data_channel=3)
    case.symbol(channel, order_symbol(False), frame_end=True)

    # Gains at the ends of their fields, and a state at the ends of its range
    gains = 15 | (0 << 4) | (15 << 8) | (0 << 12) | (3 << 16) | (15 << 24)
    case.write(model.TARGET_REGISTERS, 0, [gains])
    case.write(model.TARGET_LOOP_STATE, 462, [state_item(-32768, -32768, 32767, 32767)])
    case.symbol(channel, order_symbol(True))
    assert len(first) == count
    case.expect_walks = [(channel, 1, 1)]
    return case


def pilot_tail():
    # Symbols whose live minislots end a tap word or more before their last
    # minislot, each followed by a short symbol of another channel, whose pilot
    # pass starts while the first one's data pass runs. The excluded tail lets
    # the pilot pass ask for tap words that no minislot uses.
    case = Case("pilot_tail", 10011)
    rng = case.rng
    pattern = fixed_pattern([1, 0, 0, 0, 2, 0, 0, 0])
    users = {1: 0, 2: 1, 3: 0}
    for channel in (0, 1):
        case.add_channel(channel, pattern)
    for user, channel in users.items():
        case.add_user(user, channel, 4, rng.uniform(-3000, 3000), rng.uniform(-5, 5), rng.uniform(-200, 200))
    case.configure_polarity([0, 1])
    for channel in (0, 1):
        case.configure_taps(channel, 0, 256)
    case.configure_states(sorted(users))

    def tail(live, total):
        return [Slot(1, 4) if m < live else Slot(7, 0) for m in range(total)]

    case.symbol(0, [Slot(3, 6) for _ in range(200)])
    case.symbol(1, [Slot(2, 4) for _ in range(100)])
    case.write(model.TARGET_REGISTERS, 1, [0x1000_2000])
    case.symbol(0, tail(5, 9))
    case.symbol(1, [Slot(2, 4) for _ in range(2)])
    case.symbol(0, tail(5, 9))
    case.symbol(1, [Slot(2, 4)])
    case.symbol(0, tail(6, 15))
    case.symbol(1, [Slot(2, 4) for _ in range(3)])
    case.symbol(0, [Slot(3, 6) for _ in range(40)])
    return case


CASE_BUILDERS = (workload, word_sharing, short_runs, frame_end_config, reset_mid, reset_stall,
                 record_backlog, config_readback, fine_loop, orders, pilot_tail)


# Files

def hex_line(value):
    return "%032x\n" % value


def decision_stats(case, result):
    total = 0
    wrong = 0
    for (channel, sent), (_, decided) in zip(case.sent, result.decisions):
        for k, point in sent.items():
            if k in decided:
                total += 1
                wrong += decided[k] != point
    return total, wrong


def write_case(case):
    result = model.run_lines(case.lines, keep_decisions=True)

    walks = [(walk["channel"], walk["crossings"], walk["records"]) for walk in result.walks]
    if case.expect_walks is not None and walks != case.expect_walks:
        raise SystemExit("%s: walks %s, expected %s" % (case.name, walks, case.expect_walks))
    repeats = [walk["repeats"] for walk in result.walks]
    if case.expect_repeats is not None and repeats != case.expect_repeats:
        raise SystemExit("%s: second runs %s, expected %s" % (case.name, repeats, case.expect_repeats))

    folder = CASES / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    input_lines = []
    for kind, value in case.lines:
        input_lines.append(hex_line(value if kind == "beat" else (1 << 120) | value))
    output_lines = [hex_line((segment << 120) | data) for segment, data in result.outputs]
    record_lines = [hex_line((segment << 120) | data) for segment, data in result.records]
    (folder / "input.hex").write_text("".join(input_lines))
    (folder / "output.hex").write_text("".join(output_lines))
    (folder / "records.hex").write_text("".join(record_lines))
    (folder / "counts.hex").write_text("".join(hex_line(len(lines))
                                               for lines in (input_lines, output_lines, record_lines)))

    weights = [(data >> (64 + 6 * half)) & 0x3F for _, data in result.outputs for half in (0, 1)]
    weights = [weight for weight in weights if weight]
    total, wrong = decision_stats(case, result)
    per_walk = "/".join(str(walk["records"]) for walk in result.walks) or "-"
    print("%-17s %6d input %6d output %4d records  walks %-10s %3d symbols  "
          "decisions %6d wrong %5.2f%%  mean weight %4.1f"
          % (case.name, len(input_lines), len(output_lines), len(record_lines), per_walk, case.symbols,
             total, 100.0 * wrong / max(total, 1), sum(weights) / max(len(weights), 1)))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for builder in CASE_BUILDERS:
        write_case(builder())


if __name__ == "__main__":
    main()
