#!/usr/bin/env python3
# Ganymede-PTO reference model

import argparse
import copy
import sys
from dataclasses import dataclass, field

NUM_CONNECTIONS = 2048
ENTRIES_PER_BANK = 256

TICK_BITS = 22
TICK_MASK = (1 << TICK_BITS) - 1
HALF_TICK_RANGE = 1 << (TICK_BITS - 1)
TIME_MASK = (1 << 32) - 1

PROBE_CAP_US = 32_000_000
BACKOFF_MAX = 15
RTT_MASK = (1 << 19) - 1

KIND_NONE = 0
KIND_LOSS = 1
KIND_PROBE = 2

OP_LOAD = 0
OP_UNLOAD = 1
OP_CLOSE = 2
OP_READ = 3

STATUS_DONE = 0
STATUS_IDLE = 1
STATUS_NO_BANK = 2

DEFAULT_GRANULARITY = 1000
DEFAULT_INITIAL_RTT = 333_000
ID_VALUE = 0x5054_4F01

REG_ID = 0x00
REG_GRANULARITY = 0x01
REG_INITIAL_RTT = 0x02
REG_BANKS = 0x03
REG_ACKS = 0x10
REG_ACKS_DROPPED = 0x11
REG_LOSS_REPORTS = 0x12
REG_PROBE_REPORTS = 0x13
REG_COMMANDS = 0x14
REG_PENDING_SETS = 0x15


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Time and tick arithmetic

def now_tick_of(now_us):
    return (now_us >> 4) & TICK_MASK


def tick_of(deadline_us):
    return ((deadline_us + 15) >> 4) & TICK_MASK


def is_due(tick, now_tick):
    return ((now_tick - tick) & TICK_MASK) < HALF_TICK_RANGE


def probe_timeout(smoothed, rttvar, granularity, space, max_ack_delay_ms):
    pto = smoothed + max(4 * rttvar, granularity)
    if space == 2:
        pto += max_ack_delay_ms * 1000
    return pto


def probe_delay(pto, count):
    return min(pto << count, PROBE_CAP_US)


def loss_delay(smoothed, latest, granularity):
    r = max(smoothed, latest)
    return max(r + (r >> 3), granularity)


def rearm_tick(now_us, delay_us):
    tick = tick_of((now_us + delay_us) & TIME_MASK)
    now_tick = now_tick_of(now_us)
    if is_due(tick, now_tick):
        tick = (now_tick + 1) & TICK_MASK
    return tick


# Transfers at the ports

@dataclass
class AckEvent:
    conn: int
    space: int = 0
    sample: bool = False
    in_flight: bool = False
    loss_pending: bool = False
    handshake_confirmed: bool = False
    latest_rtt: int = 0
    ack_delay: int = 0
    age: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            conn=bits(word, 10, 0),
            space=bits(word, 12, 11),
            sample=bool(bits(word, 13, 13)),
            in_flight=bool(bits(word, 14, 14)),
            loss_pending=bool(bits(word, 15, 15)),
            handshake_confirmed=bool(bits(word, 16, 16)),
            latest_rtt=bits(word, 35, 17),
            ack_delay=bits(word, 49, 36),
            age=bits(word, 63, 50),
        )

    def pack(self):
        checks = [
            (self.conn, 11), (self.space, 2), (self.latest_rtt, 19),
            (self.ack_delay, 14), (self.age, 14),
        ]
        for value, width in checks:
            if not 0 <= value < (1 << width):
                raise ValueError("ACK field out of range: %d" % value)
        return (self.conn
                | self.space << 11
                | int(self.sample) << 13
                | int(self.in_flight) << 14
                | int(self.loss_pending) << 15
                | int(self.handshake_confirmed) << 16
                | self.latest_rtt << 17
                | self.ack_delay << 36
                | self.age << 50)


@dataclass(frozen=True)
class ExpiryRecord:
    conn: int
    kind: int          # exp_kind: 0 loss, 1 probe
    space: int
    count: int


@dataclass
class Connection:
    min_rtt: int = 0
    smoothed: int = 0
    rttvar: int = 0
    backoff: int = 0
    sampled: bool = False
    loaded: bool = False
    tick: int = 0
    kind: int = KIND_NONE
    space: int = 0
    max_ack_delay_ms: int = 0

    @classmethod
    def from_context(cls, ctx):
        kind = bits(ctx, 87, 86)
        if kind == 3:
            raise ValueError("context kind 3 is not defined")
        return cls(
            min_rtt=bits(ctx, 18, 0),
            smoothed=bits(ctx, 37, 19),
            rttvar=bits(ctx, 56, 38),
            backoff=bits(ctx, 60, 57),
            sampled=bool(bits(ctx, 61, 61)),
            loaded=True,
            tick=bits(ctx, 85, 64),
            kind=kind,
            space=bits(ctx, 89, 88),
            max_ack_delay_ms=bits(ctx, 103, 90),
        )

    def context(self):
        return (self.min_rtt
                | self.smoothed << 19
                | self.rttvar << 38
                | self.backoff << 57
                | int(self.sampled) << 61
                | self.tick << 64
                | self.kind << 86
                | self.space << 88
                | self.max_ack_delay_ms << 90)

    def rtt_word(self):
        return (self.context() & ((1 << 62) - 1)) | int(self.loaded) << 62

    def deadline_word(self, next_link=0, prev_link=0):
        return (self.tick
                | self.kind << 22
                | self.space << 24
                | self.max_ack_delay_ms << 26
                | next_link << 40
                | prev_link << 52)


@dataclass
class Config:
    granularity: int = DEFAULT_GRANULARITY
    initial_rtt: int = DEFAULT_INITIAL_RTT


def context_fields(ctx):
    state = Connection.from_context(ctx)
    return {
        "min_rtt": state.min_rtt, "smoothed": state.smoothed,
        "rttvar": state.rttvar, "backoff": state.backoff,
        "sampled": int(state.sampled), "tick": state.tick,
        "kind": state.kind, "space": state.space,
        "max_ack_delay_ms": state.max_ack_delay_ms,
    }


# Lane arithmetic

def effective_rtt(state, config):
    if state.sampled:
        return state.smoothed, state.rttvar
    return config.initial_rtt, config.initial_rtt >> 1


def report_and_rearm(state, conn, now_us, config):
    """Report the armed deadline of state and re-arm a probe. Changes state."""
    if state.kind == KIND_LOSS:
        record = ExpiryRecord(conn, 0, state.space, state.backoff)
    else:
        state.backoff = min(state.backoff + 1, BACKOFF_MAX)
        record = ExpiryRecord(conn, 1, state.space, state.backoff)

    smoothed, rttvar = effective_rtt(state, config)
    pto = probe_timeout(smoothed, rttvar, config.granularity, state.space,
                        state.max_ack_delay_ms)
    state.tick = rearm_tick(now_us, probe_delay(pto, state.backoff))
    state.kind = KIND_PROBE
    return record


def lane_ack(state, event, now_us, config):
    """Apply one ACK event. Returns (new state, record or None, trace)."""
    trace = {"dropped": not state.loaded}
    if not state.loaded:
        return state, None, trace

    new = copy.copy(state)
    latest = event.latest_rtt
    mad_us = new.max_ack_delay_ms * 1000

    # Update the RTT estimate
    trace["first_sample"] = event.sample and not new.sampled
    trace["later_sample"] = event.sample and new.sampled
    if event.sample and not new.sampled:
        new.min_rtt = latest
        new.smoothed = latest
        new.rttvar = latest >> 1
        new.sampled = True
    elif event.sample:
        trace["min_updated"] = latest < new.min_rtt
        new.min_rtt = min(new.min_rtt, latest)
        delay = event.ack_delay
        if event.handshake_confirmed:
            delay = min(event.ack_delay, mad_us)
        trace["clamped"] = delay < event.ack_delay
        trace["delay_used"] = delay
        trace["adjusted"] = latest >= new.min_rtt + delay
        adjusted = latest - delay if latest >= new.min_rtt + delay else latest
        new.rttvar = (3 * new.rttvar + abs(new.smoothed - adjusted)) >> 2
        new.smoothed = (7 * new.smoothed + adjusted) >> 3

    # Reset the backoff and pick the kind
    trace["backoff_before"] = state.backoff
    new.backoff = 0
    smoothed, rttvar = effective_rtt(new, config)
    trace["initial_rtt_used"] = not new.sampled
    pto = probe_timeout(smoothed, rttvar, config.granularity, event.space,
                        new.max_ack_delay_ms)
    trace["pto"] = pto
    trace["pto_floor"] = 4 * rttvar < config.granularity
    send_us = (now_us - 16 * event.age) & TIME_MASK
    trace["send_us"] = send_us
    if event.loss_pending:
        kind = KIND_LOSS
        delay = loss_delay(smoothed, latest, config.granularity)
        r = max(smoothed, latest)
        trace["loss_floor"] = r + (r >> 3) < config.granularity
    elif event.in_flight:
        kind = KIND_PROBE
        delay = probe_delay(pto, 0)
    else:
        kind = KIND_NONE
        delay = 0
    trace["kind"] = kind
    trace["delay"] = delay

    # Arm, or disarm clearing only the kind as unload and close do
    new.kind = kind
    trace["due"] = False
    if kind == KIND_NONE:
        return new, None, trace
    new.space = event.space
    deadline_us = (send_us + delay) & TIME_MASK
    new.tick = tick_of(deadline_us)
    trace["deadline_us"] = deadline_us
    trace["tick"] = new.tick
    if not is_due(new.tick, now_tick_of(now_us)):
        return new, None, trace

    # Report a deadline that is already due
    trace["due"] = True
    record = report_and_rearm(new, event.conn, now_us, config)
    smoothed, rttvar = effective_rtt(new, config)
    rearm_pto = probe_timeout(smoothed, rttvar, config.granularity, new.space,
                              new.max_ack_delay_ms)
    rearm_due = tick_of((now_us + probe_delay(rearm_pto, new.backoff)) & TIME_MASK)
    trace["rearm_bumped"] = is_due(rearm_due, now_tick_of(now_us))
    return new, record, trace


def lane_expiry(state, conn, now_us, config):
    """Check a wheel expiry event against current state. Returns (state, record)."""
    if not state.loaded or state.kind == KIND_NONE:
        return state, None
    if not is_due(state.tick, now_tick_of(now_us)):
        return state, None
    new = copy.copy(state)
    record = report_and_rearm(new, conn, now_us, config)
    return new, record


# Engine at transaction level

class Engine:
    def __init__(self, num_banks=8):
        if not 4 <= num_banks <= 8:
            raise ValueError("NUM_BANKS must be 4 to 8")
        self.num_banks = num_banks
        self.config = Config()
        self.connections = [Connection() for _ in range(NUM_CONNECTIONS)]
        self.counters = dict.fromkeys(
            (REG_ACKS, REG_ACKS_DROPPED, REG_LOSS_REPORTS, REG_PROBE_REPORTS,
             REG_COMMANDS, REG_PENDING_SETS), 0)

    def bank_built(self, conn):
        return (conn & 7) < self.num_banks

    def _count_record(self, record):
        if record is None:
            return []
        key = REG_PROBE_REPORTS if record.kind else REG_LOSS_REPORTS
        self.counters[key] = (self.counters[key] + 1) & TIME_MASK
        return [record]

    def ack(self, word, now_us):
        event = AckEvent.unpack(word)
        self.counters[REG_ACKS] = (self.counters[REG_ACKS] + 1) & TIME_MASK
        state = self.connections[event.conn]
        if not self.bank_built(event.conn) or not state.loaded:
            self.counters[REG_ACKS_DROPPED] = (self.counters[REG_ACKS_DROPPED] + 1) & TIME_MASK
            return []
        new, record, _ = lane_ack(state, event, now_us, self.config)
        self.connections[event.conn] = new
        return self._count_record(record)

    def expiry(self, conn, now_us):
        new, record = lane_expiry(self.connections[conn], conn, now_us, self.config)
        self.connections[conn] = new
        return self._count_record(record)

    def sweep(self, now_us):
        """Ideal wheel: report every armed deadline that is due, in connection order."""
        records = []
        for conn, state in enumerate(self.connections):
            if state.loaded and state.kind != KIND_NONE and self.bank_built(conn):
                records += self.expiry(conn, now_us)
        return records

    def command(self, op, conn, data=0):
        self.counters[REG_COMMANDS] = (self.counters[REG_COMMANDS] + 1) & TIME_MASK
        if not self.bank_built(conn):
            return STATUS_NO_BANK, 0
        state = self.connections[conn]
        if op == OP_LOAD:
            self.connections[conn] = Connection.from_context(data & ((1 << 104) - 1))
            return STATUS_DONE, 0
        status = STATUS_DONE if state.loaded else STATUS_IDLE
        before = state.context()
        if op == OP_READ:
            return status, before
        state.loaded = False
        state.kind = KIND_NONE
        state.backoff = 0
        if op == OP_UNLOAD or status == STATUS_IDLE:
            return status, before
        return status, 0

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_GRANULARITY:
            return self.config.granularity
        if address == REG_INITIAL_RTT:
            return self.config.initial_rtt
        if address == REG_BANKS:
            return self.num_banks
        return self.counters.get(address, 0)

    def write_register(self, address, value):
        if address == REG_GRANULARITY:
            self.config.granularity = value & 0xFFFF
        elif address == REG_INITIAL_RTT:
            self.config.initial_rtt = value & RTT_MASK
        return self.read_register(address)


# Wheel timing rule

class TimingRule:
    """Report window of a deadline tick, in unwrapped microseconds.

    A tick d may be reported from the first time time_us >= 16 * d. Its
    reference tick is d, or the tick at arming when d was already due then.
    The report must come while now_tick <= reference + slack, measured when
    the record first appears on exp_valid: slack 1 without crowding, 2 for a
    slot that holds every connection.
    """

    def __init__(self, slack_ticks=1):
        self.slack_ticks = slack_ticks

    def window(self, tick, armed_us):
        armed_tick = armed_us >> 4
        ahead = (tick - armed_tick) & TICK_MASK
        if is_due(tick, armed_tick & TICK_MASK):
            earliest = armed_us
            reference = armed_tick
        else:
            reference = armed_tick + ahead
            earliest = 16 * reference
        latest = 16 * (reference + self.slack_ticks + 1) - 1
        return earliest, latest

    def check(self, tick, armed_us, report_us):
        earliest, latest = self.window(tick, armed_us)
        if report_us < earliest:
            return "tick %d reported early at %d us (earliest %d us)" % (tick, report_us, earliest)
        if report_us > latest:
            return "tick %d reported late at %d us (latest %d us)" % (tick, report_us, latest)
        return None


# Self-test with hand-computed cases

def make_context(**fields):
    return Connection(loaded=True, **fields).context()


def run_ack_case(context, event, now_us, granularity=1000, initial_rtt=333_000):
    state = Connection.from_context(context)
    config = Config(granularity, initial_rtt)
    new, record, _ = lane_ack(state, event, now_us, config)
    return context_fields(new.context()), record


def run_expiry_case(context, now_us, granularity=1000, initial_rtt=333_000):
    state = Connection.from_context(context)
    new, record = lane_expiry(state, 5, now_us, Config(granularity, initial_rtt))
    return context_fields(new.context()), record


def expect(actual, **wanted):
    return all(actual[key] == value for key, value in wanted.items())


def self_test_cases():
    cases = []

    # First sample sets all three estimates
    fields, record = run_ack_case(
        make_context(max_ack_delay_ms=25),
        AckEvent(conn=5, sample=True, in_flight=True, latest_rtt=100_000, ack_delay=5000),
        1_000_000)
    cases.append(("first sample, probe at 300 ms",
                  record is None and expect(fields, min_rtt=100_000, smoothed=100_000,
                                            rttvar=50_000, sampled=1, kind=2, tick=81_250)))

    # Later sample, ACK delay clamped to max_ack_delay and subtracted
    fields, record = run_ack_case(
        make_context(min_rtt=40_000, smoothed=50_000, rttvar=10_000, sampled=True,
                     max_ack_delay_ms=25),
        AckEvent(conn=5, space=2, sample=True, in_flight=True, handshake_confirmed=True,
                 latest_rtt=80_000, ack_delay=30_000, age=100),
        2_000_000)
    cases.append(("later sample, clamp and adjust, space 2",
                  record is None and expect(fields, min_rtt=40_000, smoothed=50_625,
                                            rttvar=8750, kind=2, space=2, tick=131_815)))

    # Later sample below min_rtt plus delay, loss deadline
    fields, record = run_ack_case(
        make_context(min_rtt=40_000, smoothed=50_000, rttvar=10_000, sampled=True),
        AckEvent(conn=5, sample=True, in_flight=True, loss_pending=True,
                 latest_rtt=45_000, ack_delay=10_000, age=1000),
        3_000_000)
    cases.append(("later sample, no adjustment, loss deadline",
                  record is None and expect(fields, min_rtt=40_000, smoothed=49_375,
                                            rttvar=8750, kind=1, tick=189_972)))

    # New minimum RTT, nothing in flight disarms
    fields, record = run_ack_case(
        make_context(min_rtt=40_000, smoothed=50_000, rttvar=10_000, sampled=True,
                     backoff=4, tick=777, kind=KIND_PROBE, space=1),
        AckEvent(conn=5, sample=True, latest_rtt=30_000, ack_delay=2000),
        3_000_000)
    cases.append(("min_rtt update, disarm keeps tick",
                  record is None and expect(fields, min_rtt=30_000, smoothed=47_500,
                                            rttvar=12_500, backoff=0, kind=0, tick=777,
                                            space=1)))

    # Granularity floor on the probe timeout
    fields, record = run_ack_case(
        make_context(min_rtt=1000, smoothed=1000, rttvar=100, sampled=True),
        AckEvent(conn=5, space=1, in_flight=True, latest_rtt=1000),
        100_000)
    cases.append(("granularity floor, pto 2 ms", record is None and expect(fields, tick=6375)))

    # Initial RTT before the first sample
    fields, record = run_ack_case(
        make_context(),
        AckEvent(conn=5, in_flight=True, latest_rtt=0),
        0)
    cases.append(("initial RTT, pto 999 ms",
                  record is None and expect(fields, smoothed=0, rttvar=0, sampled=0, tick=62_438)))

    # Probe already due at the ACK
    fields, record = run_ack_case(
        make_context(min_rtt=10_000, smoothed=10_000, rttvar=2000, sampled=True, backoff=5),
        AckEvent(conn=5, in_flight=True, latest_rtt=10_000, age=2000),
        5_000_000)
    cases.append(("due probe at ACK, count 1, doubled re-arm",
                  record == ExpiryRecord(5, 1, 0, 1)
                  and expect(fields, backoff=1, kind=2, tick=314_750)))

    # Loss already due at the ACK
    fields, record = run_ack_case(
        make_context(min_rtt=10_000, smoothed=10_000, rttvar=2000, sampled=True, backoff=3),
        AckEvent(conn=5, in_flight=True, loss_pending=True, latest_rtt=10_000, age=2000),
        5_000_000)
    cases.append(("due loss at ACK, probe re-arm at count 0",
                  record == ExpiryRecord(5, 0, 0, 0)
                  and expect(fields, backoff=0, kind=2, tick=313_625)))

    # Time base wrapping at 2^32
    fields, record = run_ack_case(
        make_context(min_rtt=10_000, smoothed=10_000, rttvar=2000, sampled=True),
        AckEvent(conn=5, loss_pending=True, latest_rtt=10_000, age=100),
        0xFFFF_FF00)
    cases.append(("loss deadline across the 2^32 wrap",
                  record is None and expect(fields, kind=1, tick=588)))

    # Probe expiry capped at 32 s
    fields, record = run_expiry_case(
        make_context(smoothed=500_000, rttvar=500_000, sampled=True, backoff=1,
                     kind=KIND_PROBE, space=2, max_ack_delay_ms=16_383, tick=600_000),
        10_000_000)
    cases.append(("probe expiry, 32 s cap",
                  record == ExpiryRecord(5, 1, 2, 2)
                  and expect(fields, backoff=2, kind=2, tick=2_625_000)))

    # Probe expiry with the count saturated
    fields, record = run_expiry_case(
        make_context(smoothed=1000, rttvar=250, sampled=True, backoff=15,
                     kind=KIND_PROBE, tick=4_194_000),
        0x1000_0000)
    cases.append(("probe expiry, count saturates at 15",
                  record == ExpiryRecord(5, 1, 0, 15)
                  and expect(fields, backoff=15, tick=2_000_000)))

    # Loss expiry keeps the count
    fields, record = run_expiry_case(
        make_context(smoothed=1000, rttvar=250, sampled=True, backoff=2,
                     kind=KIND_LOSS, space=1, tick=62_000),
        1_000_008)
    cases.append(("loss expiry, probe re-arm at count 2",
                  record == ExpiryRecord(5, 0, 1, 2)
                  and expect(fields, backoff=2, kind=2, space=1, tick=63_001)))

    # Stale expiry is dropped
    fields, record = run_expiry_case(
        make_context(smoothed=1000, rttvar=250, sampled=True, kind=KIND_PROBE, tick=62_501),
        1_000_008)
    cases.append(("stale expiry dropped", record is None and expect(fields, tick=62_501, backoff=0)))

    # Zero probe timeout re-arms one tick ahead
    fields, record = run_expiry_case(
        make_context(sampled=True, kind=KIND_PROBE, tick=10_000),
        160_000, granularity=0)
    cases.append(("zero pto re-arm at now_tick + 1",
                  record == ExpiryRecord(5, 1, 0, 1) and expect(fields, tick=10_001)))

    # Commands on one connection
    engine = Engine()
    context = make_context(min_rtt=7, smoothed=9, rttvar=3, backoff=2, sampled=True,
                           tick=1234, kind=KIND_PROBE, space=2, max_ack_delay_ms=25)
    results = [
        engine.command(OP_READ, 9),
        engine.command(OP_LOAD, 9, context),
        engine.command(OP_READ, 9),
        engine.command(OP_UNLOAD, 9),
        engine.command(OP_CLOSE, 9),
    ]
    idle = context & ~((0xF << 57) | (3 << 86))
    cases.append(("load, read, unload, close",
                  results == [(1, 0), (0, 0), (0, context), (0, context), (1, idle)]))

    # Absent bank and ACK for an idle connection
    small = Engine(num_banks=4)
    status = small.command(OP_LOAD, 6, context)
    records = small.ack(AckEvent(conn=6, in_flight=True).pack(), 0)
    cases.append(("absent bank answers 2, idle ACK dropped",
                  status == (2, 0) and records == []
                  and small.read_register(REG_ACKS_DROPPED) == 1))

    # Timing rule at the edges of the window
    rule = TimingRule()
    crowded = TimingRule(slack_ticks=2)
    cases.append(("timing rule: tick 100 not before 1600 us",
                  rule.check(100, 0, 1599) is not None and rule.check(100, 0, 1600) is None))
    cases.append(("timing rule: within the next tick",
                  rule.check(100, 0, 1631) is None and rule.check(100, 0, 1632) is not None
                  and crowded.check(100, 0, 1647) is None and crowded.check(100, 0, 1648) is not None))
    cases.append(("timing rule: already due at arming",
                  rule.check(100, 5000, 5000) is None and rule.check(100, 5000, 5023) is None
                  and rule.check(100, 5000, 5024) is not None))
    return cases


def self_test():
    failures = 0
    for name, passed in self_test_cases():
        print("%s  %s" % ("PASS" if passed else "FAIL", name))
        failures += not passed
    print("self-test: %d failed" % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Ganymede-PTO reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-computed cases")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
