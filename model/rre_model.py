"""Bit-exact reference model of beas-rre.

The ingest frames the tap stream into rounds and drops the bad ones. Every
accepted round is then processed slot by slot in up to four passes, each of
which cancels the responder found by the pass before, correlates the residual
against the template and searches for the next responder. All arithmetic is
on Python integers, whose >> is the arithmetic shift the hardware uses.

Release 1.1 changes only the peak rule at the end of a slot (find_peak), and
reads two more taps of the next slot for it. Every entry point takes the
release, 1.0 by default.

Run as a script with a case folder to recompute its expected records.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

TAPS = 2048
SLOTS = 16
SLOT_TAPS = 128
TEMPLATE_TAPS = 8
PASS_TAPS = SLOT_TAPS + TEMPLATE_TAPS
LAGS = SLOT_TAPS + 1
MAX_PASSES = 4

# Release 1.1 reads two more taps of the next slot, so that lags 128 to 130
# are known, and holds lags 119 to 127 to a quarter of the largest of them.
RELEASE_1_0 = "1.0"
RELEASE_1_1 = "1.1"
RELEASES = (RELEASE_1_0, RELEASE_1_1)
FAR_LAGS = range(128, 131)
ZONE_FIRST = 119
FAR_SHIFT = 2
EDGE_DEPTH = 16
WORD_MASK = 0xFFFFFFFF

# register offsets
CTRL = 0x00
IRQ_ENABLE = 0x0C
DETECT_THR = 0x10
NOISE_THR = 0x14
EDGE_FRAC = 0x18
GUARD = 0x1C
SCALE = 0x20
SLOT_BASE = 0x24
SLOT_PITCH = 0x28
TEMPLATE0 = 0x30

STAGED_RESET = {
    CTRL: 0x00000000,
    IRQ_ENABLE: 0x00000000,
    DETECT_THR: 0x00001000,
    NOISE_THR: 0x00000400,
    EDGE_FRAC: 0x00000080,
    GUARD: 0x00000002,
    SCALE: 0x00134000,
    SLOT_BASE: 0x00000000,
    SLOT_PITCH: 0x00002000,
    **{TEMPLATE0 + 4 * k: 0 for k in range(TEMPLATE_TAPS)},
}

STAGED_MASK = {
    CTRL: 0x00000001,
    IRQ_ENABLE: 0x00000003,
    DETECT_THR: 0x00FFFFFF,
    NOISE_THR: 0x00FFFFFF,
    EDGE_FRAC: 0x000000FF,
    GUARD: 0x0000000F,
    SCALE: 0x001FFFFF,
    SLOT_BASE: WORD_MASK,
    SLOT_PITCH: WORD_MASK,
}

# reset domains as numbered in meta.hex
RESET_NONE = 0
RESET_RX = 1
RESET_CORE = 2
RESET_CFG = 3
RESET_FAB = 4


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp_template_part(value):
    return -32767 if value == -32768 else value


def unpack_tap(word):
    return signed16(word), signed16(word >> 16)


def pack_tap(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


@dataclass(frozen=True)
class Config:
    template: tuple = ((0, 0),) * TEMPLATE_TAPS
    detect_thr: int = 0x1000
    noise_thr: int = 0x400
    edge_frac: int = 0x80
    guard: int = 2
    recip: int = 0x4000
    amp_shift: int = 19
    slot_base: int = 0
    slot_pitch: int = 0x2000
    enable: bool = False


class Registers:
    """Staging and committed sets of the configuration registers."""

    def __init__(self):
        self.staged = dict(STAGED_RESET)
        self.committed = dict(STAGED_RESET)

    def write(self, address, data):
        data &= WORD_MASK
        if TEMPLATE0 <= address < TEMPLATE0 + 4 * TEMPLATE_TAPS and address % 4 == 0:
            i, q = unpack_tap(data)
            self.staged[address] = pack_tap(clamp_template_part(i), clamp_template_part(q))
        elif address in STAGED_MASK:
            self.staged[address] = data & STAGED_MASK[address]

        # The commit copies the staging set including the enable bit of the same write.
        if address == CTRL and data & 0x2:
            self.committed = dict(self.staged)

    def config(self):
        registers = self.committed
        template = tuple(unpack_tap(registers[TEMPLATE0 + 4 * k]) for k in range(TEMPLATE_TAPS))
        return Config(
            template=template,
            detect_thr=registers[DETECT_THR],
            noise_thr=registers[NOISE_THR],
            edge_frac=registers[EDGE_FRAC],
            guard=registers[GUARD],
            recip=registers[SCALE] & 0xFFFF,
            amp_shift=(registers[SCALE] >> 16) & 0x1F,
            slot_base=registers[SLOT_BASE],
            slot_pitch=registers[SLOT_PITCH],
            enable=bool(registers[CTRL] & 1),
        )


def config_from_writes(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers.config()


@dataclass
class Record:
    time: int
    peak: int
    round_number: int
    slot: int
    responder: int
    further: bool = False
    edge_clipped: bool = False

    def pack(self):
        return (
            (self.time & WORD_MASK)
            | ((self.peak >> 8) & 0xFFFF) << 32
            | (self.round_number & 0xF) << 48
            | (self.slot & 0xF) << 52
            | (self.responder & 0x3) << 56
            | int(self.further) << 58
            | int(self.edge_clipped) << 59
        )


def unpack_record(word):
    return {
        "time": word & WORD_MASK,
        "peak": (word >> 32) & 0xFFFF,
        "round": (word >> 48) & 0xF,
        "slot": (word >> 52) & 0xF,
        "responder": (word >> 56) & 0x3,
        "further": (word >> 58) & 1,
        "edge_clipped": (word >> 59) & 1,
        "reserved": (word >> 60) & 0xF,
    }


@dataclass
class PassResult:
    peak_lag: int
    peak: int
    found: bool
    magnitudes: list


@dataclass
class SlotResult:
    slot: int
    passes: int = 0
    records: list = field(default_factory=list)
    peak_lags: list = field(default_factory=list)
    pass_results: list = field(default_factory=list)
    saturations: dict = field(default_factory=dict)


@dataclass
class RoundResult:
    round_number: int
    slots: list
    residual: list

    @property
    def records(self):
        return [record for slot in self.slots for record in slot.records]

    @property
    def passes(self):
        return sum(slot.passes for slot in self.slots)

    @property
    def saturations(self):
        total = {}
        for slot in self.slots:
            for name, count in slot.saturations.items():
                total[name] = total.get(name, 0) + count
        return total


def correlate(template, taps, lag):
    ci = 0
    cq = 0
    for k, (ti, tq) in enumerate(template):
        ri, rq = taps[lag + k]
        ci += ti * ri + tq * rq
        cq += ti * rq - tq * ri
    return ci, cq


def magnitude(ci, cq):
    large = max(abs(ci), abs(cq))
    small = min(abs(ci), abs(cq))
    return (large + (small >> 1)) >> 11


def pass_taps(release):
    return PASS_TAPS + 2 if release == RELEASE_1_1 else PASS_TAPS


def pass_lags(release):
    return FAR_LAGS.stop if release == RELEASE_1_1 else LAGS


def find_peak(magnitudes, found_lags, guard, release=RELEASE_1_0):
    zone_floor = 0
    if release == RELEASE_1_1:
        zone_floor = max(magnitudes[lag] for lag in FAR_LAGS) >> FAR_SHIFT
    peak_lag = None
    peak = 0
    for lag in range(SLOT_TAPS):
        if magnitudes[lag] <= magnitudes[lag + 1]:
            continue
        if any(abs(lag - found) <= guard for found in found_lags):
            continue
        if lag >= ZONE_FIRST and magnitudes[lag] <= zone_floor:
            continue
        if peak_lag is None or magnitudes[lag] > peak:
            peak_lag = lag
            peak = magnitudes[lag]
    return peak_lag, peak


def sidelobe_ratio(template):
    """The template's largest sidelobe that is a candidate, against its main lobe.

    The template is correlated with itself, and every local maximum of m at
    offsets -1 to -7 from the main lobe counts. The zone floor of release 1.1
    needs this below 0.22.
    """
    pad = [(0, 0)] * TEMPLATE_TAPS
    taps = pad + list(template) + pad + [(0, 0)]
    magnitudes = [magnitude(*correlate(template, taps, lag)) for lag in range(2 * TEMPLATE_TAPS + 1)]
    main = magnitudes[TEMPLATE_TAPS]
    if main == 0:
        raise ValueError("the template is zero")
    sidelobes = [magnitudes[lag] for lag in range(1, TEMPLATE_TAPS)
                 if magnitudes[lag] > magnitudes[lag + 1]]
    return max(sidelobes, default=0) / main


def edge_time(magnitudes, peak_lag, peak, config, slot):
    threshold = min(peak, max(config.noise_thr, (peak * config.edge_frac) >> 8))
    slot_start = config.slot_base + slot * config.slot_pitch
    earliest = max(0, peak_lag - EDGE_DEPTH)

    for lag in range(peak_lag - 1, earliest - 1, -1):
        if magnitudes[lag] < threshold:
            edge = lag + 1
            low = magnitudes[lag]
            high = magnitudes[edge]
            fraction = min(63, (64 * (threshold - low)) // (high - low))
            return (slot_start + 64 * (edge - 1) + fraction) & WORD_MASK, False

    return (slot_start + 64 * earliest) & WORD_MASK, True


def saturate(value, counters, name):
    clamped = sat16(value)
    if clamped != value:
        counters[name] = counters.get(name, 0) + 1
    return clamped


def scaled_template(ci, cq, config, counters):
    si = saturate(ci >> config.amp_shift, counters, "amplitude_shift")
    sq = saturate(cq >> config.amp_shift, counters, "amplitude_shift")
    ai = saturate((si * config.recip) >> 15, counters, "amplitude")
    aq = saturate((sq * config.recip) >> 15, counters, "amplitude")
    correction = []
    for ti, tq in config.template:
        di = saturate((ai * ti - aq * tq) >> 12, counters, "correction")
        dq = saturate((ai * tq + aq * ti) >> 12, counters, "correction")
        correction.append((di, dq))
    return correction


def process_slot(residual, slot, config, round_number, release=RELEASE_1_0):
    result = SlotResult(slot=slot)
    counters = result.saturations
    base = slot * SLOT_TAPS
    read = pass_taps(release)
    stored = min(read, TAPS - base)
    pending = None

    for pass_number in range(1, MAX_PASSES + 1):
        result.passes += 1

        # cancel the responder of the previous pass
        if pending is not None:
            lag, correction = pending
            for k, (di, dq) in enumerate(correction):
                index = lag + k
                if index >= stored:
                    continue
                ri, rq = residual[base + index]
                residual[base + index] = (
                    saturate(ri - di, counters, "residual"),
                    saturate(rq - dq, counters, "residual"),
                )
            pending = None

        taps = residual[base:base + stored] + [(0, 0)] * (read - stored)
        sums = [correlate(config.template, taps, lag) for lag in range(pass_lags(release))]
        magnitudes = [magnitude(ci, cq) for ci, cq in sums]
        peak_lag, peak = find_peak(magnitudes, result.peak_lags, config.guard, release)
        found = peak > config.detect_thr
        result.pass_results.append(PassResult(peak_lag, peak, found, magnitudes))

        if not found:
            break

        if result.records:
            result.records[-1].further = True
        if pass_number == MAX_PASSES:
            break

        time, clipped = edge_time(magnitudes, peak_lag, peak, config, slot)
        result.records.append(Record(time, peak, round_number, slot, pass_number - 1,
                                     edge_clipped=clipped))
        result.peak_lags.append(peak_lag)
        ci, cq = sums[peak_lag]
        pending = (peak_lag, scaled_template(ci, cq, config, counters))

    return result


def process_round(cir, config, round_number=0, release=RELEASE_1_0):
    """Process one accepted round of 2,048 (I, Q) taps."""
    if release not in RELEASES:
        raise ValueError(f"no release {release}")
    residual = [tuple(tap) for tap in cir]
    if len(residual) != TAPS:
        raise ValueError(f"a round holds {TAPS} taps, got {len(residual)}")
    slots = [process_slot(residual, slot, config, round_number, release) for slot in range(SLOTS)]
    return RoundResult(round_number, slots, residual)


class Ingest:
    """Round framing of the tap stream."""

    def __init__(self):
        self.taps = []
        self.discarding = False
        self.dropped = 0

    def drop(self):
        self.dropped = min(0xFFFF, self.dropped + 1)
        self.taps = []

    def push(self, word, last):
        if self.discarding:
            self.discarding = not last
            return None

        self.taps.append(unpack_tap(word))
        if len(self.taps) == TAPS:
            if last:
                cir = self.taps
                self.taps = []
                return cir
            self.drop()
            self.discarding = True
        elif last:
            self.drop()
        return None

    def reset(self, counted):
        if self.taps and counted:
            self.drop()
        self.taps = []
        self.discarding = False
        if not counted:
            self.dropped = 0


@dataclass
class StreamResult:
    rounds: list
    records: list
    first_exact: int
    dropped: int
    finished: int


def run_stream(configs, words, reset_domain=RESET_NONE, reset_index=None, release=RELEASE_1_0):
    """Frame a stream and process every accepted round.

    configs gives the configuration of each accepted round in order, the last
    one holding for the rest. A core reset before word reset_index loses the
    last round accepted before it (the engine is taken to be busy with it) and
    the round in flight, and restarts round numbers and counters.
    """
    ingest = Ingest()
    accepted = []
    lost = None
    for index, (word, last) in enumerate(words):
        if index == reset_index and reset_domain == RESET_RX:
            ingest.reset(counted=True)
        if index == reset_index and reset_domain == RESET_CORE:
            ingest.reset(counted=False)
            lost = len(accepted)
        cir = ingest.push(word, last)
        if cir is not None:
            accepted.append(cir)

    rounds = []
    records = []
    first_exact = 0
    for position, cir in enumerate(accepted):
        config = configs[min(position, len(configs) - 1)]
        if lost is not None and position >= lost:
            round_number = position - lost
        else:
            round_number = position
        result = process_round(cir, config, round_number, release)
        rounds.append(result)
        records.extend(record.pack() for record in result.records)
        if lost is not None and position == lost - 1:
            first_exact = len(records)

    finished = len(accepted) if lost is None else len(accepted) - lost
    return StreamResult(rounds, records, first_exact, ingest.dropped, finished)


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_words(folder):
    return [(value & WORD_MASK, (value >> 32) & 1) for value in read_hex(Path(folder) / "stream.hex")]


def read_writes(path):
    return [(value >> 32, value & WORD_MASK) for value in read_hex(path)]


def run_case(folder, release=RELEASE_1_0):
    """Model a case folder. A cfg_b.hex configures the second round and after."""
    folder = Path(folder)
    words = read_words(folder)
    meta = read_hex(folder / "meta.hex")
    reset_index = meta[4] if meta[3] else None
    configs = [config_from_writes(read_writes(folder / "cfg.hex"))]
    if (folder / "cfg_b.hex").exists():
        configs.append(config_from_writes(read_writes(folder / "cfg_b.hex")))
    return run_stream(configs, words, meta[3], reset_index, release), configs, meta


def check_case(folder, release=RELEASE_1_0):
    folder = Path(folder)
    result, configs, meta = run_case(folder, release)
    expected = read_hex(folder / "expect.hex")
    problems = []
    if result.records != expected:
        problems.append(f"{folder.name}: records differ from expect.hex")
    if meta[0] != len(read_hex(folder / "cfg.hex")):
        problems.append(f"{folder.name}: meta[0] does not count cfg.hex")
    if meta[1] != len(read_hex(folder / "stream.hex")):
        problems.append(f"{folder.name}: meta[1] does not count stream.hex")
    if meta[2] != len(expected):
        problems.append(f"{folder.name}: meta[2] is {meta[2]}, expect.hex holds {len(expected)}")
    if meta[5] != result.first_exact:
        problems.append(f"{folder.name}: meta[5] is {meta[5]}, model gives {result.first_exact}")
    if meta[6] != result.dropped:
        problems.append(f"{folder.name}: meta[6] is {meta[6]}, model gives {result.dropped}")
    if meta[7] != result.finished:
        problems.append(f"{folder.name}: meta[7] is {meta[7]}, model gives {result.finished}")

    # one round under each configuration, numbered 0
    if len(configs) > 1:
        cir = [unpack_tap(word) for word, _ in read_words(folder)[:TAPS]]
        for name, config in zip(("expect_a.hex", "expect_b.hex"), configs):
            records = [record.pack() for record in process_round(cir, config, 0, release).records]
            if records != read_hex(folder / name):
                problems.append(f"{folder.name}: records differ from {name}")
    return problems


def main(arguments):
    release = RELEASE_1_0
    if arguments[:1] == ["--release"]:
        release = arguments[1] if len(arguments) > 1 else ""
        arguments = arguments[2:]
    if not arguments or release not in RELEASES:
        print("usage: rre_model.py [--release 1.0|1.1] CASE_FOLDER...")
        return 2
    failures = 0
    for folder in arguments:
        problems = check_case(folder, release)
        for problem in problems:
            print(problem)
        failures += bool(problems)
        if not problems:
            print(f"{Path(folder).name}: ok")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
