#!/usr/bin/env python3
# Arithmetic vector generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pto_model as pm  # noqa: E402

SEED = 9002
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPO, "tests", "cases", "arith_vectors.hex")
RTT_MAX = (1 << 19) - 1
FIELD_MAX = (1 << 14) - 1


class Source:
    """Random source built on getrandbits alone, so the file does not depend on the Python release."""

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def below(self, n):
        width = max(1, (n - 1).bit_length())
        while True:
            value = self.rng.getrandbits(width)
            if value < n:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def pick(self, items):
        return items[self.below(len(items))]


# Field generators

def rtt_value(src):
    band = src.below(8)
    if band == 0:
        return src.between(0, 2000)
    if band == 1:
        return RTT_MAX
    if band < 6:
        return src.between(1000, 300_000)
    return src.between(0, RTT_MAX)


def ack_delay_value(src):
    band = src.below(4)
    if band == 0:
        return 0
    if band == 1:
        return FIELD_MAX
    return src.between(0, 40_000 if band == 2 else 2000) & FIELD_MAX


def age_value(src):
    band = src.below(5)
    if band == 0:
        return 0
    if band == 1:
        return FIELD_MAX
    if band == 2:
        return src.between(1, 64)
    return src.between(1, FIELD_MAX)


def max_ack_delay_value(src):
    return src.pick([0, 25, 25, src.between(1, 100), src.between(0, FIELD_MAX), FIELD_MAX])


def random_state(src, now_us):
    state = pm.Connection(
        min_rtt=rtt_value(src), smoothed=rtt_value(src), rttvar=rtt_value(src),
        backoff=src.between(0, 15) if src.chance(1, 2) else 0,
        sampled=src.chance(3, 4), loaded=True,
        kind=src.pick([pm.KIND_NONE, pm.KIND_LOSS, pm.KIND_PROBE]),
        space=src.between(0, 2), max_ack_delay_ms=max_ack_delay_value(src))
    arm_future(src, state, now_us)
    return state


def arm_future(src, state, now_us):
    # Keep a loaded deadline in the future so the wheel stays silent while time is held.
    if state.kind == pm.KIND_NONE:
        state.tick = src.between(0, pm.TICK_MASK)
    else:
        ahead = src.pick([1, 2, src.between(1, 5000), src.between(1, pm.HALF_TICK_RANGE - 1)])
        state.tick = (pm.now_tick_of(now_us) + ahead) & pm.TICK_MASK


def random_event(src):
    return pm.AckEvent(
        conn=src.below(pm.NUM_CONNECTIONS), space=src.between(0, 2),
        sample=src.chance(1, 2), in_flight=src.chance(3, 4),
        loss_pending=src.chance(1, 3), handshake_confirmed=src.chance(1, 2),
        latest_rtt=rtt_value(src), ack_delay=ack_delay_value(src), age=age_value(src))


# Case shapes and predicates

def shape_sampled(sampled, sample):
    def shape(src, state, event):
        state.sampled = sampled
        event.sample = sample
    return shape


def shape_probe(src, state, event):
    event.loss_pending = False
    event.in_flight = True


def shape_loss(src, state, event):
    event.loss_pending = True


def shape_none(src, state, event):
    event.loss_pending = False
    event.in_flight = False


def shape_later(src, state, event):
    state.sampled = True
    event.sample = True
    if src.chance(1, 2):
        state.min_rtt = src.between(0, 100_000)
        event.latest_rtt = src.between(0, 200_000)
        event.ack_delay = src.between(0, FIELD_MAX)


def shape_hc_clamp(src, state, event):
    shape_later(src, state, event)
    event.handshake_confirmed = True
    state.max_ack_delay_ms = src.between(0, 16)


def shape_hc_over_mad(src, state, event):
    shape_later(src, state, event)
    event.handshake_confirmed = False
    state.max_ack_delay_ms = src.between(0, 16)


def shape_min_update(src, state, event):
    shape_later(src, state, event)
    state.min_rtt = src.between(1000, RTT_MAX)
    event.latest_rtt = src.between(0, state.min_rtt - 1)


def shape_due(kind):
    def shape(src, state, event):
        event.loss_pending = kind == pm.KIND_LOSS
        event.in_flight = True
        event.age = src.between(2000, FIELD_MAX)
        event.latest_rtt = src.between(0, 20_000)
        state.smoothed = src.between(0, 20_000)
        state.rttvar = src.between(0, 5000)
        state.max_ack_delay_ms = src.between(0, 30)
        state.sampled = src.chance(7, 8)
        if src.chance(1, 3):
            state.backoff = src.between(1, 15)
    return shape


def shape_large(src, state, event):
    shape_probe(src, state, event)
    event.space = 2
    state.sampled = True
    state.smoothed = src.between(400_000, RTT_MAX)
    state.rttvar = src.between(400_000, RTT_MAX)
    state.max_ack_delay_ms = src.between(12_000, FIELD_MAX)
    event.sample = src.chance(1, 2)
    event.latest_rtt = src.between(400_000, RTT_MAX)


def shape_saturated(src, state, event):
    state.min_rtt = state.smoothed = state.rttvar = RTT_MAX
    state.backoff = 15
    state.max_ack_delay_ms = FIELD_MAX
    event.latest_rtt = RTT_MAX
    event.ack_delay = FIELD_MAX
    event.age = FIELD_MAX
    event.space = src.between(0, 2)


def shape_age(src, state, event):
    event.age = src.between(1, FIELD_MAX)


def shape_floor(active):
    def shape(src, state, event):
        shape_probe(src, state, event)
        state.sampled = True
        state.rttvar = src.between(0, 6000) if active else src.between(7000, 200_000)
    return shape


def shape_loss_floor(src, state, event):
    shape_loss(src, state, event)
    state.sampled = True
    state.smoothed = src.between(0, 20_000)
    event.latest_rtt = src.between(0, 20_000)
    event.sample = False


def shape_zero_pto(src, state, event):
    event.in_flight = True
    event.sample = False
    event.latest_rtt = 0
    event.age = src.between(0, 20)
    if event.space == 2:
        state.max_ack_delay_ms = 0
    state.smoothed = state.rttvar = 0


def shape_any(src, state, event):
    pass


def shape_near_boundary(src, state, event):
    event.in_flight = True
    event.latest_rtt = src.between(0, 100_000)
    state.smoothed = src.between(0, 100_000)
    state.rttvar = src.between(0, 20_000)
    state.max_ack_delay_ms = src.between(0, 30)


def aim_at_tick(ahead):
    # Pick the age that puts the deadline tick exactly ahead ticks past now_tick
    def aim(event, trace, now_us):
        excess = (now_us & 15) + trace["delay"] - 16 * ahead
        age = (excess + 15) // 16
        if 0 <= age <= FIELD_MAX:
            event.age = age
    return aim


def wrapped_ticks(trace, now_us):
    if trace["kind"] == pm.KIND_NONE:
        return False
    send_tick = pm.now_tick_of(trace["send_us"])
    now_tick = pm.now_tick_of(now_us)
    deadline_tick = trace["tick"]
    return (send_tick > now_tick
            or (not trace["due"] and deadline_tick < now_tick)
            or (trace["due"] and deadline_tick > now_tick))


def wrapped_time(trace, event, now_us):
    if trace["kind"] == pm.KIND_NONE:
        return False
    return 16 * event.age > now_us or now_us + trace["delay"] - 16 * event.age >= 1 << 32


CASES = [
    # name, shape, predicate(trace, state, event, now_us)
    ("rtt_first_sample", shape_sampled(False, True),
     lambda t, s, e, n: t["first_sample"]),
    ("rtt_later_adjusted", shape_later,
     lambda t, s, e, n: t["later_sample"] and t["adjusted"] and t["delay_used"] > 0),
    ("rtt_later_not_adjusted", shape_later,
     lambda t, s, e, n: t["later_sample"] and not t["adjusted"]),
    ("ack_delay_clamped", shape_hc_clamp,
     lambda t, s, e, n: t["later_sample"] and t["clamped"]),
    ("ack_delay_not_clamped", shape_later,
     lambda t, s, e, n: t["later_sample"] and e.handshake_confirmed and not t["clamped"]
     and e.ack_delay > 0),
    ("ack_delay_over_mad_unconfirmed", shape_hc_over_mad,
     lambda t, s, e, n: t["later_sample"] and e.ack_delay > s.max_ack_delay_ms * 1000),
    ("min_rtt_update", shape_min_update,
     lambda t, s, e, n: t["min_updated"]),
    ("no_sample_initial_rtt", shape_sampled(False, False),
     lambda t, s, e, n: t["initial_rtt_used"] and t["kind"] != pm.KIND_NONE),
    ("no_sample_sampled", shape_sampled(True, False),
     lambda t, s, e, n: not t["initial_rtt_used"] and t["kind"] != pm.KIND_NONE),
    ("kind_loss", shape_loss,
     lambda t, s, e, n: t["kind"] == pm.KIND_LOSS and not t["due"]),
    ("kind_probe", shape_probe,
     lambda t, s, e, n: t["kind"] == pm.KIND_PROBE and not t["due"]),
    ("kind_none", shape_none,
     lambda t, s, e, n: t["kind"] == pm.KIND_NONE and s.kind != pm.KIND_NONE),
    ("kind_none_idle_timer", shape_none,
     lambda t, s, e, n: t["kind"] == pm.KIND_NONE and s.kind == pm.KIND_NONE),
    ("probe_space_2", shape_probe,
     lambda t, s, e, n: e.space == 2 and s.max_ack_delay_ms > 0 and not t["due"]),
    ("probe_space_0_1", shape_probe,
     lambda t, s, e, n: e.space < 2 and s.max_ack_delay_ms > 0 and not t["due"]),
    ("backoff_reset", shape_any,
     lambda t, s, e, n: s.backoff > 0 and t["kind"] != pm.KIND_NONE and not t["due"]),
    ("due_loss", shape_due(pm.KIND_LOSS),
     lambda t, s, e, n: t["due"] and t["kind"] == pm.KIND_LOSS),
    ("due_probe", shape_due(pm.KIND_PROBE),
     lambda t, s, e, n: t["due"] and t["kind"] == pm.KIND_PROBE),
    ("large_rtt_and_mad", shape_large,
     lambda t, s, e, n: t["pto"] >= 16_000_000),
    ("saturated_fields", shape_saturated,
     lambda t, s, e, n: True),
    ("age_nonzero", shape_age,
     lambda t, s, e, n: t["kind"] != pm.KIND_NONE and not t["due"]),
    ("pto_floor_active", shape_floor(True),
     lambda t, s, e, n: t["pto_floor"] and not t["due"]),
    ("pto_floor_inactive", shape_floor(False),
     lambda t, s, e, n: not t["pto_floor"] and not t["due"]),
    ("loss_floor_active", shape_loss_floor,
     lambda t, s, e, n: t["loss_floor"]),
    ("zero_pto_rearm", shape_zero_pto,
     lambda t, s, e, n: t["due"] and t["rearm_bumped"]),
    ("tick_wrap_2_26", shape_any,
     lambda t, s, e, n: wrapped_ticks(t, n)),
    ("time_wrap_2_32", shape_any,
     lambda t, s, e, n: wrapped_time(t, e, n)),
    ("due_in_same_tick", shape_near_boundary,
     lambda t, s, e, n: t["due"] and t["tick"] == pm.now_tick_of(n)),
    ("not_due_next_tick", shape_near_boundary,
     lambda t, s, e, n: not t["due"] and t["tick"] == (pm.now_tick_of(n) + 1) & pm.TICK_MASK),
    ("random", shape_any,
     lambda t, s, e, n: True),
]

AIMS = {"due_in_same_tick": aim_at_tick(0), "not_due_next_tick": aim_at_tick(1)}

# Configuration groups in file order: granularity, initial RTT, [(case, count)]
GROUPS = [
    (1000, 333_000, [
        ("rtt_first_sample", 16), ("rtt_later_adjusted", 16), ("rtt_later_not_adjusted", 16),
        ("ack_delay_clamped", 12), ("ack_delay_not_clamped", 12),
        ("ack_delay_over_mad_unconfirmed", 12), ("min_rtt_update", 16),
        ("no_sample_initial_rtt", 12), ("no_sample_sampled", 12),
        ("kind_loss", 16), ("kind_probe", 16), ("kind_none", 12), ("kind_none_idle_timer", 6),
        ("probe_space_2", 16), ("probe_space_0_1", 16), ("backoff_reset", 16),
        ("due_loss", 16), ("due_probe", 16), ("age_nonzero", 16),
        ("pto_floor_active", 8), ("pto_floor_inactive", 12), ("loss_floor_active", 8),
        ("saturated_fields", 8), ("tick_wrap_2_26", 16), ("due_in_same_tick", 10),
        ("not_due_next_tick", 10), ("random", 40),
    ]),
    (25_000, 100_000, [
        ("pto_floor_active", 12), ("loss_floor_active", 12), ("no_sample_initial_rtt", 8),
        ("due_loss", 6), ("due_probe", 6), ("random", 24),
    ]),
    (1, 50_000, [
        ("pto_floor_inactive", 8), ("no_sample_initial_rtt", 8), ("due_probe", 4),
        ("tick_wrap_2_26", 8), ("random", 24),
    ]),
    (0, 0, [
        ("zero_pto_rearm", 16), ("no_sample_initial_rtt", 6), ("random", 16),
    ]),
    (65_535, RTT_MAX, [
        ("saturated_fields", 12), ("large_rtt_and_mad", 16), ("no_sample_initial_rtt", 6),
        ("random", 16),
    ]),
    (2000, 250_000, [
        ("time_wrap_2_32", 24), ("tick_wrap_2_26", 8), ("random", 16),
    ]),
]


class Clock:
    """Unwrapped time that only moves forward across the file."""

    def __init__(self, src):
        self.src = src
        self.us = 1_000_000

    def next_plain(self):
        self.us += self.src.between(1, 4_000_000)
        return self.us

    def next_tick_wrap(self):
        period = 1 << 26
        offset = self.src.between(-200_000, 200_000)
        boundary = (self.us + 200_001 + period - 1) // period * period
        self.us = max(self.us + 1, boundary + offset)
        return self.us

    def next_time_wrap(self):
        start = (1 << 32) - 300_000
        self.us = max(self.us, start) + self.src.between(1, 30_000)
        return self.us


CASE_BY_NAME = {name: (shape, predicate) for name, shape, predicate in CASES}


def make_vector(src, clock, config, case):
    shape, predicate = CASE_BY_NAME[case]
    if case == "time_wrap_2_32":
        now_us = clock.next_time_wrap()
    elif case == "tick_wrap_2_26":
        now_us = clock.next_tick_wrap()
    elif case == "zero_pto_rearm":
        now_us = (clock.next_plain() + 15) & ~15
        clock.us = now_us
    elif clock.us >= 1 << 32:
        now_us = clock.us + src.between(1, 30_000)
        clock.us = now_us
    else:
        now_us = clock.next_plain()
    now_us &= pm.TIME_MASK

    # Draw until the case holds
    for _ in range(20_000):
        state = random_state(src, now_us)
        event = random_event(src)
        shape(src, state, event)
        arm_future(src, state, now_us)
        before = pm.Connection.from_context(state.context())
        new, record, trace = pm.lane_ack(before, event, now_us, config)
        if case in AIMS and trace["kind"] != pm.KIND_NONE:
            AIMS[case](event, trace, now_us)
            new, record, trace = pm.lane_ack(before, event, now_us, config)
        if predicate(trace, before, event, now_us):
            return before.context(), event.pack(), now_us, new.context(), record
    raise RuntimeError("case %s found no vector at now_us %d" % (case, now_us))


def pack_vector(ctx_in, ack, now_us, config, ctx_out, record):
    word = (ctx_in
            | ack << 104
            | now_us << 168
            | config.granularity << 200
            | config.initial_rtt << 216
            | ctx_out << 235)
    if record is not None:
        word |= 1 << 339 | record.kind << 340 | record.space << 341 | record.count << 343
    return "%096x" % word


def generate():
    src = Source(SEED)
    clock = Clock(src)
    lines = []
    counts = {}
    for granularity, initial_rtt, plan in GROUPS:
        config = pm.Config(granularity, initial_rtt)
        for case, count in plan:
            for _ in range(count):
                ctx_in, ack, now_us, ctx_out, record = make_vector(src, clock, config, case)
                lines.append(pack_vector(ctx_in, ack, now_us, config, ctx_out, record))
            counts[case] = counts.get(case, 0) + count
    return lines, counts


def header(total):
    return [
        "// Generated by model/gen_vectors.py (seed %d) from model/pto_model.py. Do not edit." % SEED,
        "// One 384-bit vector per line, fields by bit range:",
        "//   [103:0] ctx_in  [167:104] ack  [199:168] now_us  [215:200] gran_us  [234:216] init_rtt",
        "//   [338:235] ctx_out  [339] exp_valid  [340] exp_kind  [342:341] exp_space  [346:343] exp_count",
        "//   [383:347] zero",
        "// now_us never decreases from one vector to the next (modulo 2^32).",
        "// %d vectors" % total,
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the arithmetic vectors")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    args = parser.parse_args()

    lines, counts = generate()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(header(len(lines)) + lines) + "\n")

    for case, _, _ in CASES:
        print("%-32s %4d" % (case, counts.get(case, 0)))
    print("%-32s %4d" % ("total", len(lines)))
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
