"""Self-checks of the MILONGA-DBF reference model, run by make model."""

import cmath
import math
import os
import random
import re
import sys
import time
from collections import deque
from fractions import Fraction

from model.dbf_model import (
    BIST_LENGTH, BIST_LOWER_MASK, BIST_WORD_MASK, HISTORY_DEPTH, LATENCY,
    MARCH_C_MINUS, MU_MAX, PHASE_MAX, SWAP_TAIL, Subsystem,
    beam_round, bist_done_edge, bist_run, bist_sequence, delay_split, interpolate, mu_factors,
)

FULL_SCALE = 32768
AMPLITUDE = 30000
MU_STEPS = MU_MAX + 1

results = []


def report(name, passed, detail=""):
    results.append(passed)
    status = "PASS" if passed else "FAIL"
    line = f"{status}  {name}"
    if detail:
        line += f": {detail}"
    print(line, flush=True)


# stimulus words

def pack(sample_i, sample_q=0):
    return (sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16)


def write_offset(element, offset):
    return [((1 << 28) | element, 0), (offset, 1)]


def write_weight(element, weight_i, weight_q=0):
    return [((2 << 28) | element, 0), ((weight_i & 0x3FF) | ((weight_q & 0x3FF) << 16), 1)]


def write_ratio(ratio):
    return [(3 << 28, 0), (ratio & 0xFFFFFFFF, 1)]


def commit(target):
    return [((4 << 28) | (target & 0xFFFF), 1)]


class Bench:
    """Drives the model with aligned frames and collects beam samples by frame index."""

    def __init__(self, order=3, sample=None):
        self.sim = Subsystem(order)
        self.sample = sample or (lambda frame, element: (0, 0))
        self.words = deque()
        self.timed = {}
        self.count = 0
        self.openings = {}
        self.beams = {}
        self.beam_edges = []
        self.samples = []

    def step(self, rst_n=1, tags=None, data=None, mbist=0):
        edge = self.sim.edge
        word, last, cfg_valid = 0, 0, 0
        if edge in self.timed:
            word, last = self.timed.pop(edge)
            cfg_valid = 1
        elif self.words:
            word, last = self.words.popleft()
            cfg_valid = 1
        valid = [0] * 4 if tags is None else [0 if tag is None else 1 for tag in tags]
        tid = [0] * 4 if tags is None else [tag or 0 for tag in tags]
        before = self.sim.frame_index
        out = self.sim.step(rst_n=rst_n, mbist_start=mbist, cfg_valid=cfg_valid, cfg_last=last,
                            cfg_data=word, valid=valid, tid=tid, data=data or [0] * 4)
        if self.sim.frame_index is not None and self.sim.frame_index != before:
            self.openings[edge] = self.sim.frame_index
        if out is not None:
            frame = self.openings[out["start"]]
            self.beam_edges.append(edge)
            self.beams[frame] = (out["beam_i"], out["beam_q"])
            self.samples.append((edge, frame, out["beam_i"], out["beam_q"]))
        return out

    def reset(self, length=4):
        for _ in range(length):
            self.step(rst_n=0)
        self.step()
        self.step()
        self.count = 0
        self.openings = {}
        self.beams = {}

        # a source leaving reset sends one word with tlast
        self.words.append((0, 1))

    def send(self, words):
        self.words.extend(words)

    def send_at(self, edge, words):
        for offset, word in enumerate(words):
            self.timed[edge - len(words) + 1 + offset] = word

    def frame_data(self, frame, slot):
        return [pack(*self.sample(frame, 8 * tile + slot)) for tile in range(4)]

    def frames(self, count, words_at=None):
        for _ in range(count):
            if words_at and self.count in words_at:
                self.send(words_at[self.count])
            for slot in range(8):
                self.step(tags=[slot] * 4, data=self.frame_data(self.count, slot))
            self.count += 1

    def idle(self, count):
        for _ in range(count):
            self.step()


# interpolator checks

def lagrange_basis(order, mu):
    weights = []
    for j in range(order + 1):
        weight = 1.0
        for k in range(order + 1):
            if k != j:
                weight *= (mu - k) / (j - k)
        weights.append(weight)
    return weights


def lagrange_error(order, omega, mu):
    response = sum(weight * cmath.exp(-1j * omega * j) for j, weight in enumerate(lagrange_basis(order, mu)))
    return abs(response - cmath.exp(-1j * omega * mu))


def interpolate_dropped(window, mu):
    x0, x1, x2, x3 = window
    g1, g2, _ = mu_factors(mu)
    h1 = -11 * x0 + 18 * x1 - 9 * x2 + 2 * x3
    h2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    return ((x0 << 18) + h1 * g1 + h2 * g2 + (1 << 16)) >> 17


def tone_window(amplitude, omega, phase):
    return [round(amplitude * math.cos(phase - omega * j)) for j in range(4)]


def check_factors():
    mismatches = 0
    for mu in range(MU_STEPS):
        closed = mu_factors(mu)
        exact = (
            math.floor(Fraction(mu * 32, 3) + Fraction(1, 2)),
            math.floor(Fraction(mu * mu, 128) + Fraction(1, 2)),
            math.floor(Fraction(mu ** 3, 1572864) + Fraction(1, 2)),
        )
        if closed != exact:
            mismatches += 1
    report("mu factors: shift forms equal the rounded forms", mismatches == 0,
           f"{MU_STEPS} values of mu, {mismatches} mismatches")


def check_zero_delay():
    extremes = [-32768, -32767, -1, 0, 1, 12345, 32767]
    failures = 0
    cases = 0
    for order in (2, 3):
        for x0 in extremes:
            for x1 in extremes:
                for x2 in (-32768, 7, 32767):
                    for x3 in (-32768, -7, 32767):
                        cases += 1
                        if interpolate([x0, x1, x2, x3], 0, order) != 2 * x0:
                            failures += 1
    report("zero delay gives y = 2 x(n)", failures == 0, f"{cases} windows, both orders")


def exact_interpolation(window, mu, order):
    x0, x1, x2, x3 = window
    if order == 3:
        h = (-11 * x0 + 18 * x1 - 9 * x2 + 2 * x3, 2 * x0 - 5 * x1 + 4 * x2 - x3, -x0 + 3 * x1 - 3 * x2 + x3)
    else:
        h = (-9 * x0 + 12 * x1 - 3 * x2, x0 - 2 * x1 + x2, 0)
    factors = (Fraction(mu * 32, 3), Fraction(mu * mu, 128), Fraction(mu ** 3, 1572864))
    total = x0 * (1 << 18) + sum(hi * math.floor(gi + Fraction(1, 2)) for hi, gi in zip(h, factors))
    return math.floor(Fraction(total, 1 << 17) + Fraction(1, 2))


def check_rounding():
    # x(k) = k^2 delayed by half a sample is 0.25 LSB, so Y sits exactly on a half step
    cases = [([0, 1, 4, 9], 2048, 1), ([0, -1, -4, -9], 2048, 0)]
    figures = []
    passed = True
    for window, mu, expected in cases:
        for order in (2, 3):
            y = interpolate(window, mu, order)
            passed &= y == expected
        figures.append(f"window {window} at mu = {mu} gives {y} (expected {expected})")
    state = 12345
    mismatches = 0
    for _ in range(3000):
        draws = []
        for _ in range(5):
            state = (state * 1103515245 + 12345) % (1 << 31)
            draws.append(state >> 15)
        window = [draw - 32768 for draw in draws[:4]]
        mu = draws[4] % MU_STEPS
        for order in (2, 3):
            if interpolate(window, mu, order) != exact_interpolation(window, mu, order):
                mismatches += 1
    report("interpolator rounding and exact formula", passed and mismatches == 0,
           ", ".join(figures) + f", {mismatches} mismatches in 6000 random cases")

    sums = [(64, 1), (63, 0), (-64, 0), (-65, -1), (1 << 30, (1 << 23) - 1), (-(1 << 30), -(1 << 23))]
    rounded = [beam_round(total) for total, _ in sums]
    report("beam rounding and saturation", rounded == [value for _, value in sums],
           f"sums {[total for total, _ in sums]} give {rounded}")


def check_output_range():
    figures = []
    passed = True
    corners = [[(-32768, 32767)[(bits >> j) & 1] for j in range(4)] for bits in range(16)]
    for order in (2, 3):
        low = high = 0
        for mu in range(MU_STEPS):
            for window in corners:
                y = interpolate(window, mu, order)
                low = min(low, y)
                high = max(high, y)
        passed &= -(1 << 17) <= low and high < (1 << 17)
        figures.append(f"order {order} y in [{low}, {high}]")
    report("interpolator output fits 18 bits", passed, ", ".join(figures) + ", limit [-131072, 131071]")


def check_tones():
    # Error of a tone delayed by mu: the Lagrange error of the exact polynomial (A |H - e^-jwmu|),
    # plus input rounding (half an LSB times the sum of |weights|), the rounding of g1 to g3
    # (half an 18-bit step times |h|) and the output rounding (a quarter LSB).
    tones = [("fs/4 tone", math.pi / 2), ("fs/32 tone", math.pi / 16)]
    sub_filter_sums = {2: 24 + 4, 3: 40 + 12 + 8}
    phases = [2 * math.pi * p / 16 + 0.1 for p in range(16)]
    for label, omega in tones:
        for order in (2, 3):
            lagrange = max(lagrange_error(order, omega, mu / MU_STEPS) for mu in range(MU_STEPS))
            weights = max(sum(map(abs, lagrange_basis(order, mu / MU_STEPS))) for mu in range(MU_STEPS))
            factors = sub_filter_sums[order] * (AMPLITUDE + 0.5) * 0.5 / (1 << 18)
            bound = AMPLITUDE * lagrange + 0.5 * weights + factors + 0.25
            worst = 0.0
            for phase in phases:
                window = tone_window(AMPLITUDE, omega, phase)
                for mu in range(0, MU_STEPS, 3):
                    y = interpolate(window, mu, order)
                    ideal = AMPLITUDE * math.cos(phase - omega * mu / MU_STEPS)
                    worst = max(worst, abs(y / 2 - ideal))
            report(f"{label}, order {order}, against the ideal delayed tone", worst <= bound,
                   f"amplitude {AMPLITUDE}, max error {worst:.2f} LSB ({worst / FULL_SCALE:.5f} FS), "
                   f"bound {bound:.2f} LSB (Lagrange {lagrange:.6f} A)")


def delay_ramp_steps(interpolator, phase):
    """Largest output change per 1/4096 step away from 5.0, and the change at 5.0."""
    omega = math.pi / 2
    history = [round(AMPLITUDE * math.cos(phase - omega * k)) for k in range(12)]
    previous = None
    largest = 0
    at_step = 0
    for delay in range(round(4.9 * MU_STEPS), round(5.1 * MU_STEPS) + 1):
        integer, mu = delay_split(0, delay)
        y = interpolator(history[integer:integer + 4], mu)
        if previous is not None:
            change = abs(y - previous)
            if integer == 5 and mu == 0:
                at_step = change
            else:
                largest = max(largest, change)
        previous = y
    return largest, at_step


def check_continuity():
    phases = [2 * math.pi * p / 32 for p in range(32)]
    variants = [
        ("order 2", lambda window, mu: interpolate(window, mu, 2), True),
        ("cubic with c3 dropped", interpolate_dropped, False),
    ]
    bound = 0.001
    for label, interpolator, expected in variants:
        largest = 0
        at_step = 0
        for phase in phases:
            steady, jump = delay_ramp_steps(interpolator, phase)
            largest = max(largest, steady)
            at_step = max(at_step, jump)
        continuous = at_step / 2 / FULL_SCALE <= bound
        report(f"delay ramp 4.9 to 5.1 samples, {label} {'is continuous' if expected else 'is caught'}",
               continuous == expected,
               f"fs/4 tone, step at 5.0 up to {at_step / 2 / FULL_SCALE:.4f} FS (bound {bound} FS), "
               f"other 1/4096 steps up to {largest / 2 / FULL_SCALE:.4f} FS")

    # the dropped-c3 case of the design review
    mu = round(0.9 * MU_STEPS)
    window = [FULL_SCALE - 1, 0, -(FULL_SCALE - 1), 0]
    ideal = (FULL_SCALE - 1) * math.cos(math.pi / 2 * mu / MU_STEPS)
    dropped = abs(interpolate_dropped(window, mu) / 2 - ideal) / FULL_SCALE
    parabolic = abs(interpolate(window, mu, 2) / 2 - ideal) / FULL_SCALE
    report("fs/4 tone at mu = 0.9, full-scale cosine", dropped > 0.25 and parabolic < 0.15,
           f"c3 dropped off by {dropped:.3f} FS, order 2 off by {parabolic:.3f} FS")


# subsystem checks

def constant_bench(value=1000, order=3):
    return Bench(order, sample=lambda frame, element: (value + 10 * element, 0))


def first_change(bench, since):
    frames = sorted(m for m in bench.beams if m >= since)
    for m in frames:
        if bench.beams[m] != (0, 0):
            return m
    return None


def check_frame_rule():
    bench = Bench(sample=lambda frame, element: (0, 0))
    bench.reset()
    words = []
    for element in range(8):
        words += write_weight(element, 64) + write_offset(element, 4096)
    words += commit(0)
    bench.send(words)
    bench.frames(8)

    # the example: tags 0, 1, 2, then a whole frame, then tag 0
    base = bench.sim.edge
    samples = {}
    sequence = [0, 1, 2] + list(range(8))
    for position, tag in enumerate(sequence):
        values = [100 * (tag + 1) + 7 * tile + position for tile in range(4)]
        samples[position] = values
        bench.step(tags=[tag] * 4, data=[pack(v) for v in values])
    opened_bad = bench.openings.get(base)
    bench.count = opened_bad + 1
    bench.sample = lambda frame, element: (11 + element, 0)
    bench.frames(3)
    bench.idle(LATENCY)

    opened_next = bench.openings.get(base + 11)
    expected = sum(samples[position][0] for position in range(3))
    openings = sorted(edge - base for edge in bench.openings if edge >= base)
    passed = (
        opened_bad is not None
        and opened_next == opened_bad + 1
        and openings[:2] == [0, 11]
        and opened_bad not in bench.beams
        and bench.beams.get(opened_next) == (expected, 0)
        and bench.beams.get(opened_next + 1) == (sum(11 + s for s in range(8)), 0)
    )
    report("frame rule example (tags 0, 1, 2 then a whole frame)", passed,
           f"openings at +{openings[0]} and +{openings[1]}, frame m not sent, "
           f"frame m + 1 beam {bench.beams.get(opened_next)} (expected ({expected}, 0) from elements 0 to 2)")


def run_commit(distance, commit_frame=3, lead=3):
    bench = constant_bench()
    bench.reset()
    bench.frames(commit_frame)
    target = (commit_frame + distance) % 65536
    expected = target if 2 <= distance < 1 << 15 else commit_frame + 2
    bench.frames(expected - commit_frame + lead,
                 words_at={commit_frame: write_weight(0, 256) + commit(target)})
    bench.idle(LATENCY)
    change = first_change(bench, 0)
    frames = range(expected + lead)
    complete = all(m in bench.beams for m in frames)
    steady = all(bench.beams[m] != (0, 0) for m in range(expected, expected + lead))
    return change, expected, complete and steady


def check_commit_distances():
    for distance in (0, 1, 2, (1 << 15) - 1, 1 << 15):
        start = time.time()
        change, expected, complete = run_commit(distance)
        report(f"commit d = {distance}", change == expected and complete,
               f"first changed beam sample {change}, expected {expected} "
               f"({time.time() - start:.1f} s)")


def check_commit_at_opening():
    bench = constant_bench()
    bench.reset()
    bench.frames(3, words_at={1: write_weight(0, 256)})
    bench.send_at(bench.sim.edge + 8, commit(5))
    bench.frames(8)
    bench.idle(LATENCY)
    change = first_change(bench, 0)
    report("commit accepted with the opening of frame 4 counts that frame", change == 6,
           f"commit(5) gives d = 1, first changed beam sample {change}, expected 6")


def check_back_to_back():
    bench = constant_bench()
    bench.reset()
    bench.frames(3)
    bench.frames(12, words_at={3: write_weight(0, 256) + commit(7) + commit(10)})
    bench.idle(LATENCY)
    change = first_change(bench, 0)
    report("two commits back to back, the later one replaces the first", change == 10,
           f"first changed beam sample {change}, expected 10")

    # one weight then two empty commits
    bench = constant_bench()
    bench.reset()
    bench.frames(2, words_at={0: write_weight(0, 256) + write_weight(1, 128) + commit(0)})
    bench.frames(30, words_at={6: write_weight(1, -300) + commit(0), 12: commit(0), 18: commit(0)})
    bench.idle(LATENCY)
    first = bench.beams[5]
    second = bench.beams[10]
    expected_first = beam_round(2 * 1000 * 256 + 2 * 1010 * 128)
    expected_second = beam_round(2 * 1000 * 256 + 2 * 1010 * -300)
    unchanged = all(bench.beams[m] == second for m in range(10, 32))
    report("one weight and commit, then two empty commits", first == (expected_first, 0)
           and second == (expected_second, 0) and unchanged,
           f"beam {first[0]} then {second[0]} (expected {expected_first} then {expected_second}), "
           f"unchanged by the empty commits: {unchanged}")


def check_swap_window():
    # the example of the commit section, frames 99 and 100 at start99 and start99 + 8
    bench = constant_bench()
    bench.reset()
    bench.frames(95)
    bench.send(write_weight(0, 256) + commit(100))
    bench.frames(4)
    start99 = bench.sim.edge
    bench.send_at(start99 + 10, commit(100))
    bench.frames(20)
    bench.idle(LATENCY)
    old = bench.beams[99]
    new = bench.beams[100]
    unchanged = all(bench.beams[m] == new for m in range(100, 115))
    report("commit(100) repeated during its swap changes nothing", old == (0, 0) and new != (0, 0)
           and unchanged and bench.openings[start99] == 99,
           f"beam 99 {old[0]}, beam 100 to 114 {new[0]}, unchanged: {unchanged}")

    # a commit held during the swap is handled at its end with that edge's m
    bench = constant_bench()
    bench.reset()
    bench.frames(95)
    bench.send(write_weight(0, 256) + commit(100))
    start99 = bench.sim.edge + 8 * 4
    bench.send_at(start99 + 10, commit(110))
    bench.send_at(start99 + 8 + SWAP_TAIL + 6, write_weight(1, 128))
    bench.frames(20)
    bench.idle(LATENCY)
    change = next((m for m in range(100, 115) if bench.beams[m] != bench.beams[100]), None)
    report("commit(110) held during the swap of frame 100", change == 110,
           f"handled at start(100) + 25 with m = 103, the later write first used by beam sample {change}")

    # writes at the edges of the swap window
    outcomes = []
    passed = True
    for offset, expected in ((-1, "swap"), (0, "discarded"), (32, "discarded"), (33, "kept")):
        bench = constant_bench()
        bench.reset()
        bench.frames(95)
        bench.send(write_weight(0, 256) + commit(100))
        start99 = bench.sim.edge + 8 * 4
        bench.send_at(start99 + offset, write_weight(1, 128))
        bench.frames(4)
        bench.frames(10)
        bench.frames(12, words_at={109: commit(112)})
        bench.idle(LATENCY)
        with_weight = beam_round(2 * 1000 * 256 + 2 * 1010 * 128)
        if bench.beams[100][0] == with_weight:
            outcome = "swap"
        elif bench.beams[112][0] == with_weight:
            outcome = "kept"
        else:
            outcome = "discarded"
        outcomes.append(f"start(99) {offset:+d} {outcome}")
        passed &= outcome == expected and bench.openings[start99] == 99
    report("writes around the swap window (start(99) to start(100) + 24)", passed, ", ".join(outcomes))


def check_pause():
    bench = constant_bench()
    bench.reset()
    bench.frames(4, words_at={2: write_weight(0, 256) + commit(8)})
    bench.frames(4)
    pause_start = bench.sim.edge
    bench.send_at(pause_start + 50, write_weight(1, 128))
    bench.idle(100)
    bench.frames(10, words_at={12: commit(0)})
    bench.idle(LATENCY)
    old = bench.beams[7]
    new = bench.beams[8]
    expected = beam_round(2 * 1000 * 256)
    report("input pause before frame M keeps the update and the swap waits",
           old == (0, 0) and new == (expected, 0) and bench.beams[17] == (expected, 0),
           f"beam 7 {old[0]}, beam 8 {new[0]}, write in the pause discarded: {bench.beams[17][0] == expected}")


def check_reset_mid_frame():
    passed = True
    details = []
    for phase in range(8):
        bench = constant_bench()
        bench.reset()
        bench.frames(12, words_at={0: write_weight(0, 256) + commit(0)})
        base = bench.sim.edge
        fall = base + 8 + phase
        stream_end = base + 24 * 8
        seen_from = len(bench.samples)
        for edge in range(base, stream_end):
            rst_n = 0 if fall <= edge < fall + 4 else 1
            tag = (edge - base) % 8
            bench.step(rst_n=rst_n, tags=[tag] * 4, data=bench.frame_data(0, tag))
        bench.idle(LATENCY)

        # expected samples from the reset rule: out of reset from t0 to t0 + 24
        openings = range(base - 8 * 12, stream_end, 8)
        expected = [t + LATENCY for t in openings
                    if (t + 24 < fall + 2 or t >= fall + 6) and t + LATENCY >= base]
        samples = bench.samples[seen_from:]
        seen = [edge for edge, _, _, _ in samples]
        first_after = min(t for t in openings if t >= fall + 6)
        restart = bench.openings.get(first_after) == 0
        cleared = all((beam_i, beam_q) == (0, 0) for edge, _, beam_i, beam_q in samples
                      if edge >= fall + 6 + LATENCY)
        kept = all(beam_i != 0 for edge, _, beam_i, _ in samples if edge < fall + 6 + LATENCY)
        ok = seen == expected and restart and cleared and kept
        passed &= ok
        if not ok:
            details.append(f"slot {phase}: seen {seen} expected {expected}, restart {restart}, cleared {cleared}")
    report("reset in the middle of a frame at each of the 8 slots", passed,
           "; ".join(details) or "no sample from frames that meet the reset, index restarts at 0, "
           "weights cleared")


def check_reset_release():
    # tag 0 at T + 1 is ignored, at T + 2 it opens frame 0
    outcomes = []
    passed = True
    for delay, expected in ((1, None), (2, 0)):
        bench = constant_bench()
        for _ in range(4):
            bench.step(rst_n=0)
        for _ in range(delay):
            bench.step()
        first = bench.sim.edge
        bench.frames(2)
        opened = bench.openings.get(first)
        outcomes.append(f"tag 0 at T + {delay} opens frame {opened}")
        passed &= opened == expected
    report("first accepting edge after reset is T + 2", passed, ", ".join(outcomes))

    # stale history and no leading tlast word after the second reset
    def sample(frame, element):
        if element == 0:
            return 100 * (frame + 1), 0
        return (5, 0) if element == 1 else (0, 0)

    bench = Bench(sample=sample)
    bench.reset()
    bench.frames(70)
    bench.reset()
    bench.words.clear()
    bench.send(write_weight(1, 256) + write_offset(0, 4 * 4096) + write_weight(0, 256) + commit(0))
    bench.frames(10)
    bench.idle(LATENCY)
    values = [bench.beams[m][0] for m in range(8)]
    expected = [0, 0, 0, 0, 400, 800, 1200, 1600]
    report("after reset: words dropped up to tlast, history reads zero before the fill", values == expected,
           f"beams 0 to 7 {values}, expected {expected}")


def check_lost_start():
    bench = Bench(sample=lambda frame, element: (100 * (frame % 50 + 1), 0))
    bench.reset()
    words = []
    for element in (0, 8):
        words += write_weight(element, 64) + write_offset(element, 2 * 4096)
    bench.frames(10, words_at={0: words + commit(0)})

    # port 1 misses tag 0 of frame 10
    for slot in range(8):
        tags = [slot] * 4
        if slot == 0:
            tags[1] = None
        bench.step(tags=tags, data=bench.frame_data(bench.count, slot))
    bench.count += 1
    bench.frames(6)
    bench.idle(LATENCY)

    tile0 = lambda m: 100 * ((m - 2) % 50 + 1)
    expected = {9: 2 * tile0(9), 11: tile0(11), 12: tile0(12), 13: 2 * tile0(13)}
    seen = {m: bench.beams.get(m, (None,))[0] for m in (9, 10, 11, 12, 13)}
    passed = 10 not in bench.beams and all(seen[m] == value for m, value in expected.items())
    report("lost frame start on port 1 drops the frame and restarts tile 1's fill", passed,
           f"beams 9 to 13 {[seen[m] for m in range(9, 14)]}")


def play(bench, plan):
    """Send each frame of the plan (frame number, opening edge of each port) on its own ports."""
    schedule = {}
    for frame, openings in plan:
        for port, opening in enumerate(openings):
            for slot in range(8):
                word = pack(*bench.sample(frame, 8 * port + slot))
                schedule.setdefault(opening + slot, [None] * 4)[port] = (slot, word)
    end = max(schedule) + 1
    while bench.sim.edge < end:
        entry = schedule.get(bench.sim.edge, [None] * 4)
        bench.step(tags=[None if item is None else item[0] for item in entry],
                   data=[0 if item is None else item[1] for item in entry])


def skew_run(skew, late_frames, gap):
    bench = Bench(sample=lambda frame, element: (100 * (frame % 50 + 1), 0))
    bench.reset()
    words = []
    for element in (0, 8):
        words += write_weight(element, 64) + write_offset(element, 2 * 4096)
    bench.frames(10, words_at={0: words + commit(0)})
    edge = bench.sim.edge
    plan = []
    for frame in range(10, 10 + late_frames):
        plan.append((frame, [edge, edge + skew, edge, edge]))
        edge += 8
    edge += gap
    for frame in range(10 + late_frames, 16 + late_frames):
        plan.append((frame, [edge] * 4))
        edge += 8
    play(bench, plan)
    bench.idle(LATENCY)
    return bench


def check_skew():
    sample = lambda m: 100 * (m % 50 + 1)

    # port 1 one cycle late for two frames, then one idle cycle before it is aligned again
    bench = skew_run(1, 2, 1)
    expected = {m: 2 * sample(m - 2) for m in range(12, 17)}
    seen = {m: bench.beams.get(m, (None,))[0] for m in range(10, 17)}
    passed = all(m not in bench.beams for m in (10, 11)) and all(seen[m] == v for m, v in expected.items())
    report("port 1 one cycle late for two frames", passed,
           f"beams 10 to 16 {list(seen.values())}, tile 1 keeps its history")

    # a tile frame adopts the broadcast of the latest start(m) <= t - 5
    outcomes = []
    passed = True
    for skew, expected in ((4, {11: 2 * sample(9), 12: 2 * sample(10), 13: 2 * sample(11)}),
                           (5, {11: sample(9), 12: sample(10), 13: 2 * sample(11)})):
        bench = skew_run(skew, 1, 8)
        seen = {m: bench.beams.get(m, (None,))[0] for m in range(10, 14)}
        passed &= 10 not in bench.beams and all(seen[m] == v for m, v in expected.items())
        outcomes.append(f"late by {skew}: beams 10 to 13 {list(seen.values())}")
    report("port 1 late by 4 adopts the frame before, by 5 the frame itself", passed, ", ".join(outcomes))


def check_phase_saturation():
    ramp = lambda frame, element: (-30000 + 300 * frame if element in (0, 8) else 0, 0)

    # top: P climbs by about 8 samples a frame and holds at 2^33 - 1
    for order in (3, 2):
        bench = Bench(order, sample=ramp)
        bench.reset()
        bench.frames(60, words_at={0: write_weight(0, 64) + write_ratio((1 << 31) - 1) + commit(0)})
        bench.idle(LATENCY)
        delay = Fraction(PHASE_MAX >> 16, 4096)
        errors = [abs(bench.beams[m][0] - (-30000 + 300 * (m - delay))) for m in range(40, 60)]
        report(f"phase saturates at 2^33 - 1, order {order}", max(errors) <= 1,
               f"delay {float(delay):.5f} samples from frame 7 on, largest beam error {float(max(errors)):.2f} LSB")

    # the same phase with a 31-sample offset is limited to 60 + 4095/4096
    bench = Bench(sample=ramp)
    bench.reset()
    bench.frames(80, words_at={0: write_weight(8, 64) + write_offset(8, 31 * 4096)
                               + write_ratio((1 << 31) - 1) + commit(0)})
    bench.idle(LATENCY)
    limited = Fraction(60 * 4096 + 4095, 4096)
    errors = [abs(bench.beams[m][0] - (-30000 + 300 * (m - limited))) for m in range(66, 80)]
    splits = [delay_split(0, 60 * 4096 + 4095), delay_split(0, 61 * 4096), delay_split(131071, 131071),
              delay_split(30 * 4096, 30 * 4096 + 5)]
    limit_ok = max(errors) <= 1 and splits == [(60, 4095), (60, 4095), (60, 4095), (60, 5)]
    report("delay above 60 samples is limited to 60 + 4095/4096", limit_ok,
           f"P12 + O = {(PHASE_MAX >> 16) + 31 * 4096}, largest beam error {float(max(errors)):.2f} LSB, "
           f"splits {splits}")

    # bottom: P climbs by 3.5 samples a frame, then falls by 7 a frame and holds at 0
    bench = Bench(sample=ramp)
    bench.reset()
    bench.frames(40, words_at={0: write_weight(0, 64) + write_ratio(7 << 27) + commit(0),
                               6: write_ratio(-7 << 28) + commit(0)})
    bench.idle(LATENCY)
    expected = {10: -30000 + 300 * 3}
    expected.update({m: -30000 + 300 * m for m in range(11, 40)})
    bottom_ok = all(bench.beams[m][0] == value for m, value in expected.items())
    report("phase saturates at 0", bottom_ok,
           f"beam 10 {bench.beams[10][0]} (delay 7), beams 11 to 39 equal x(n): {bottom_ok}")


def check_beam_saturation():
    figures = []
    passed = True
    for sample, weight, expected in (((1000, 0), (511, 0), (255500, 0)),
                                     ((32767, -32768), (511, 511), ((1 << 23) - 1, -255)),
                                     ((-32768, 32767), (511, 511), (-(1 << 23), -255))):
        bench = Bench(sample=lambda frame, element: sample)
        words = []
        for element in range(32):
            words += write_weight(element, *weight)
        bench.reset()
        bench.frames(14, words_at={0: words + commit(0)})
        bench.idle(LATENCY)
        passed &= bench.beams[13] == expected
        figures.append(f"x {sample}, W {weight}: {bench.beams[13]}")
    report("beam sum, unit weights and saturation", passed, ", ".join(figures))


def check_malformed():
    bench = constant_bench()
    bench.reset()
    words = [((7 << 28) | 3, 1)]
    words += [((2 << 28) | 1, 1)]
    words += write_weight(0, 100)
    words += [((2 << 28) | 2, 0), (300, 0), ((4 << 28) | 4, 0), ((2 << 28) | 3, 1)]
    words += [(3 << 28, 0), ((4 << 28) | 5, 0), (0, 1)]
    words += [(1 << 28, 0), (0, 0), (7, 0), ((2 << 28) | 4, 0), (400, 1)]
    words += [(0, 0), ((2 << 28) | 5, 0), (500, 1)]
    words += commit(8)
    bench.frames(12, words_at={0: words})
    bench.idle(LATENCY)
    expected = beam_round(2 * 1000 * 100)
    change = first_change(bench, 0)
    passed = change == 8 and bench.beams[9] == (expected, 0)
    report("malformed packets are dropped whole", passed,
           f"first changed beam sample {change} (expected 8), beam {bench.beams[9][0]} (expected {expected})")


def check_mbist():
    outcomes = []
    passed = True
    for lead, expected in ((2, True), (3, False)):
        bench = constant_bench()
        bench.reset()
        bench.send(write_weight(0, 256) + commit(0))
        base = bench.sim.edge
        due = base + 8 * 6 + LATENCY
        accepted = due - lead
        for edge in range(base, base + 8 * 20):
            tag = (edge - base) % 8
            bench.step(tags=[tag] * 4, data=bench.frame_data(0, tag), mbist=1 if edge == accepted else 0)
        bench.idle(LATENCY)
        before = [base + 8 * k + LATENCY for k in range(20) if base + 8 * k + LATENCY <= accepted + 2]
        taken = due in bench.beam_edges
        outcomes.append(f"start at t = due - {lead}, sample due taken: {taken}, "
                        f"last sample at t {max(bench.beam_edges) - accepted:+d}")
        passed &= taken == expected and bench.beam_edges == before
    report("MBIST start stops the beam after edge t + 2", passed, "; ".join(outcomes))

    # a start during reset is ignored
    bench = constant_bench()
    for _ in range(4):
        bench.step(rst_n=0, mbist=1)
    bench.step(mbist=1)
    bench.step(mbist=1)
    bench.frames(6)
    bench.idle(LATENCY)
    report("MBIST start during reset is ignored", len(bench.beam_edges) == 6,
           f"{len(bench.beam_edges)} of 6 beam samples taken")


# memory self-test figures of the specification
BIST_OPERATIONS = 1920
BIST_DONE_AFTER = 1939
BENCH = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "dbf_tb.sv")


class HistoryMacro:
    """Word model of one history macro with an optional write-mask pin fault.

    A pin stuck disabled leaves its cell at a fixed value, as a real cell that is never written."""

    def __init__(self, seed, stuck_enabled=0, stuck_disabled=0, held=0):
        rng = random.Random(seed)
        self.stuck_enabled = stuck_enabled
        self.stuck_disabled = stuck_disabled
        self.words = [(rng.getrandbits(64) & ~stuck_disabled) | (held & stuck_disabled)
                      for _ in range(HISTORY_DEPTH)]

    def write(self, address, data, mask):
        mask = (mask | self.stuck_enabled) & ~self.stuck_disabled & BIST_WORD_MASK
        self.words[address] = (self.words[address] & ~mask) | (data & mask)

    def read(self, address):
        return self.words[address]


def check_bist_length():
    sequence = bist_sequence()
    per_background = {}
    for operation in sequence:
        per_background[operation.background] = per_background.get(operation.background, 0) + 1
    march = len(bist_sequence(MARCH_C_MINUS)) // 2
    last_read = [operation for operation in sequence if operation.kind == "read"][-1]
    done = bist_done_edge(0)
    passed = (len(sequence) == BIST_OPERATIONS and done == BIST_DONE_AFTER and BIST_LENGTH == done
              and list(per_background.values()) == [960, 960] and march == 640
              and last_read.element == "upper half" and last_read.address == HISTORY_DEPTH - 1)
    report("MBIST sequence gives mbist_done at t + 1939", passed,
           f"{len(sequence)} operations ({', '.join(f'{k} {v}' for k, v in per_background.items())}, "
           f"March C- {march} a background), done at t + {done}, last read word {last_read.address} "
           f"in the {last_read.element} element")

    # the subsystem model takes its done edge from the sequence
    bench = constant_bench()
    bench.reset()
    start = bench.sim.edge
    bench.step(mbist=1)
    report("subsystem model's mbist_done edge", bench.sim.mbist_done_edge == start + BIST_DONE_AFTER,
           f"start at edge {start}, done at edge {bench.sim.mbist_done_edge}")

    # the bench's constant follows the model
    with open(BENCH) as handle:
        found = re.search(r"localparam\s+int\s+BistLength\s*=\s*(\d+)\s*;", handle.read())
    bench_length = int(found.group(1)) if found else None
    report("bench BistLength equals the model's done edge", bench_length == BIST_LENGTH,
           f"tb/dbf_tb.sv {bench_length}, model {BIST_LENGTH}")


def check_bist_mask_pins():
    """Every mask pin of every word is seen enabled against a differing stored bit and disabled against a
    differing data pin, each time with a read of that word as the next operation on it."""
    missing = {}
    for background in ("solid", "checkerboard"):
        sequence = [operation for operation in bist_sequence() if operation.background == background]
        stored = [None] * HISTORY_DEPTH
        pending = [None] * HISTORY_DEPTH
        enabled = [0] * HISTORY_DEPTH
        disabled = [0] * HISTORY_DEPTH
        for operation in sequence:
            address = operation.address
            if operation.kind == "read":
                if pending[address] is not None:
                    enabled[address] |= pending[address][0]
                    disabled[address] |= pending[address][1]
                pending[address] = None
                continue

            # the word is unknown before its first write on this background, which enables all pins
            if stored[address] is None:
                assert operation.mask == BIST_WORD_MASK
                stored[address] = operation.word
                continue
            changed = stored[address] ^ operation.word
            pending[address] = (changed & operation.mask, changed & ~operation.mask & BIST_WORD_MASK)
            stored[address] = (stored[address] & ~operation.mask) | (operation.word & operation.mask)
        for address in range(HISTORY_DEPTH):
            for kind, seen in (("enabled", enabled), ("disabled", disabled)):
                if seen[address] != BIST_WORD_MASK:
                    missing[(background, kind)] = missing.get((background, kind), 0) + 1
    report("MBIST sees every mask pin enabled and disabled on every word, on both backgrounds", not missing,
           "all 64 pins on all 64 words" if not missing else
           ", ".join(f"{background} {kind}: {count} words short" for (background, kind), count in missing.items()))


def check_bist_faults():
    outcomes = []
    passed = not bist_run(HistoryMacro(seed=1))
    outcomes.append("clean macro " + ("passes" if passed else "fails"))

    # which element must see each fault, as the interface specification says
    march_names = {name for name, _, _ in MARCH_C_MINUS}
    cases = []
    for bit in range(64):
        pin = 1 << bit
        cases.append((f"bit {bit} stuck enabled", HistoryMacro(bit, stuck_enabled=pin),
                      "upper half" if pin & BIST_LOWER_MASK else "lower half"))
        for held in (0, pin):
            cases.append((f"bit {bit} stuck disabled at {1 if held else 0}",
                          HistoryMacro(bit, stuck_disabled=pin, held=held), "March C-"))
    missed = []
    for name, macro, finder in cases:
        failures = bist_run(macro)
        words = {operation.address for _, operation, _ in failures}
        first = failures[0][1].element if failures else None
        if first in march_names:
            first = "March C-"
        if first != finder or len(words) != HISTORY_DEPTH:
            missed.append(f"{name}: first seen by {first}, {len(words)} words fail")
    passed &= not missed
    outcomes.append(f"{len(cases) - len(missed)} of {len(cases)} mask pin faults found by the expected "
                    f"element on all 64 words" + (" (" + "; ".join(missed[:4]) + ")" if missed else ""))

    # March C- alone is blind to a pin stuck enabled, which is why the mask pass exists
    march_only = [operation for operation in bist_sequence() if operation.element in march_names]
    blind = sum(1 for bit in (0, 31, 32, 63) if not bist_run(HistoryMacro(bit, stuck_enabled=1 << bit), march_only))
    passed &= blind == 4
    outcomes.append(f"March C- alone misses {blind} of 4 stuck-enabled pins")

    report("MBIST finds stuck write-mask pins", passed, "; ".join(outcomes))


def main():
    start = time.time()
    print(f"model constants: LATENCY {LATENCY}, SWAP_TAIL {SWAP_TAIL}")
    checks = [
        check_factors, check_zero_delay, check_rounding, check_output_range, check_tones, check_continuity,
        check_frame_rule, check_commit_distances, check_commit_at_opening, check_back_to_back, check_swap_window, check_pause,
        check_reset_mid_frame, check_reset_release, check_lost_start, check_skew, check_phase_saturation,
        check_beam_saturation, check_malformed, check_mbist, check_bist_length, check_bist_mask_pins,
        check_bist_faults,
    ]
    for check in checks:
        try:
            check()
        except Exception as error:
            report(check.__name__, False, f"{type(error).__name__}: {error}")
    failures = results.count(False)
    print(f"{len(results) - failures} of {len(results)} checks passed in {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
