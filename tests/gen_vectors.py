#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py    Testbench vectors from the selection model
# =============================================================================

import cmath
import math
import random
import sys
import zlib
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ilish_mus_model import (ANTENNAS, STOP_COUNT, STOP_FLOOR, STOP_RULE, Config,  # noqa: E402
                             decide, decide_error, pack_channel, reference_rate, reference_select)

CASES = ROOT / "tests" / "cases"
MAGIC = 0x1D5E << 48
GENERATOR = "tests/gen_vectors.py"


# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

def clip16(x):
    return max(-32768, min(32767, int(round(x))))


def quantize(vector):
    return [(clip16(z.real * 32768.0), clip16(z.imag * 32768.0)) for z in vector]


def gaussian_vector(rng, scale):
    return [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) * scale / math.sqrt(2.0)
            for _ in range(ANTENNAS)]


def random_channel(rng, users, spread_db, amplitude=0.25):
    channel = []
    for _ in range(users):
        gain = 10.0 ** (-rng.uniform(0.0, spread_db) / 20.0)
        channel.append(quantize(gaussian_vector(rng, amplitude * gain)))
    return channel


def collinear(rng, base, closeness_db):
    noise = gaussian_vector(rng, 1.0)
    norm = math.sqrt(sum(abs(z) ** 2 for z in base) / sum(abs(z) ** 2 for z in noise))
    step = norm * 10.0 ** (-closeness_db / 20.0)
    phase = cmath.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
    return [(b + step * n) * phase for b, n in zip(base, noise)]


def orthogonal(rng, others, scale):
    vector = gaussian_vector(rng, 1.0)
    basis = []
    for other in others:
        for b in basis:
            dot = sum(x.conjugate() * y for x, y in zip(b, other))
            other = [y - dot * x for x, y in zip(b, other)]
        norm = math.sqrt(sum(abs(z) ** 2 for z in other))
        basis.append([z / norm for z in other])
    for b in basis:
        dot = sum(x.conjugate() * y for x, y in zip(b, vector))
        vector = [y - dot * x for x, y in zip(b, vector)]
    norm = math.sqrt(sum(abs(z) ** 2 for z in vector) / ANTENNAS)
    return [z * scale / norm for z in vector]


def to_complex(user):
    return [complex(i, q) / 32768.0 for (i, q) in user]


def combination(rng, users, amplitude=0.25):
    # Rounding leaves only a residue far below any SCHUR_FLOOR above 0
    basis = [to_complex(user) for user in users]
    weights = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in basis]
    vector = [sum(w * b[a] for w, b in zip(weights, basis)) for a in range(ANTENNAS)]
    norm = math.sqrt(sum(abs(z) ** 2 for z in vector) / ANTENNAS)
    return quantize([z * amplitude / norm for z in vector])


def four_squares(value):
    for a in range(math.isqrt(value), -1, -1):
        for b in range(math.isqrt(value - a * a), -1, -1):
            for c in range(math.isqrt(value - a * a - b * b), -1, -1):
                d = math.isqrt(value - a * a - b * b - c * c)
                if a * a + b * b + c * c + d * d == value:
                    return [a, b, c, d]
    raise ValueError(value)


def exact_energy_user(rng, energy):
    # Spread entries first, then four squares for the exact remainder
    parts = [0] * (2 * ANTENNAS)
    slots = list(range(2 * ANTENNAS))
    rng.shuffle(slots)
    amp = math.isqrt(energy // (2 * ANTENNAS))
    rest = energy
    used = 0
    while used < len(slots) - 4 and rest > 8 * amp * amp:
        value = rng.randint(amp // 2, amp)
        parts[slots[used]] = rng.choice((-1, 1)) * value
        rest -= value * value
        used += 1
    for value in four_squares(rest):
        parts[slots[used]] = rng.choice((-1, 1)) * value
        used += 1
    user = [(parts[2 * a], parts[2 * a + 1]) for a in range(ANTENNAS)]
    assert sum(i * i + q * q for (i, q) in user) == energy
    return user


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

class Packet:
    def __init__(self, name, cfg, channel, candidates=None, beats=None, reference=False,
                 other_gain=None, stop=None):
        self.name = name[:8]
        self.cfg = cfg
        self.channel = channel
        self.other_gain = other_gain
        self.candidates = cfg.n if candidates is None else candidates
        chan = pack_channel(channel) if channel else []
        if beats is not None:
            # Error packet with its own length: pad with data, cut at tlast
            rng = random.Random(zlib.crc32(name.encode()))
            while len(chan) < beats:
                chan.append(rng.getrandbits(64))
            chan = chan[:beats]
        self.chan = chan
        valid = 1 <= self.candidates <= 32 and len(chan) == 32 * self.candidates
        if valid:
            self.out = decide(channel, Config(n=self.candidates, k=cfg.k, sigma2=cfg.sigma2,
                                              budget=cfg.budget, floor=cfg.floor,
                                              stop_rule=cfg.stop_rule, min_gain=cfg.min_gain))
        else:
            self.out = decide_error(cfg)

        # A packet meant for one STOP_REASON code must keep it
        if stop is not None:
            code = (self.out["beats"][-1] >> 29) & 3
            assert code == stop and self.out.get("stop_reason", STOP_COUNT) == stop, \
                f"{name}: the model ends with STOP_REASON {code}, the case is meant for {stop}"
        self.reference = 0
        if reference and valid:
            ref = reference_select(channel, cfg)
            mask = sum(1 << k for k in ref["selected"])
            rate = min(int(round(ref["sum_rate"] * 1024.0)), (1 << 20) - 1)
            self.reference = (1 << 63) | (rate << 32) | mask
            self.ref_selected = ref["selected"]
            self.ref_rate = ref["sum_rate"]
            self.true_rate = reference_rate(channel, cfg, self.out["selected"])

    def flags(self):
        # Bit 0 STOP_RULE, bits 31:16 MIN_GAIN, and with bit 32 set, bits 63:48
        # another MIN_GAIN that gives this packet a different result. A packet
        # with MIN_GAIN 0 and no other gain sets bit 0 alone, as before.
        word = int(self.cfg.stop_rule) | (self.cfg.min_gain & 0xFFFF) << 16
        if self.other_gain is not None:
            word |= 1 << 32 | (self.other_gain & 0xFFFF) << 48
        return word

    def words(self):
        name = int.from_bytes(self.name.encode().ljust(8, b"\0"), "big")
        header = [self.candidates, self.cfg.k, self.cfg.sigma2, self.cfg.budget, self.cfg.floor,
                  self.flags(), len(self.chan), len(self.out["beats"]), name,
                  self.reference]
        return header + self.chan + self.out["beats"]


def write_cases(name, packets, note):
    CASES.mkdir(parents=True, exist_ok=True)
    lines = [f"// generated by {GENERATOR}: {note}"]
    lines.append(f"{MAGIC | len(packets):016x}")
    for index, packet in enumerate(packets):
        selected = packet.out["selected"]
        gain = f", MIN_GAIN {packet.cfg.min_gain:#06x}" if packet.cfg.min_gain else ""
        lines.append(f"// packet {index} {packet.name}: N {packet.candidates}, K {packet.cfg.k}{gain}, "
                     f"{len(packet.chan)} beats, selects {selected}")
        lines.extend(f"{w & ((1 << 64) - 1):016x}" for w in packet.words())
    (CASES / f"{name}.hex").write_text("\n".join(lines) + "\n")
    print(f"{name}.hex: {len(packets)} packets")


def random_config(rng):
    n = rng.randint(1, 32)
    return Config(n=n, k=rng.choice([rng.randint(0, n), rng.randint(1, 20), 16]),
                  sigma2=int(2.0 ** rng.uniform(0.0, 24.0)),
                  budget=int(2.0 ** rng.uniform(8.0, 32.0)) & 0xFFFFFFFF,
                  floor=rng.randint(0, 31), stop_rule=rng.random() < 0.3)


# -----------------------------------------------------------------------------
# Case sets
# -----------------------------------------------------------------------------

def workload():
    rng = random.Random(101)
    packets = [Packet(f"work{i}", Config(), random_channel(rng, 32, 20.0)) for i in range(4)]
    write_cases("workload", packets, "back-to-back N = 32, K = 16 decisions")


def corner_packets():
    rng = random.Random(202)
    packets = []

    cfg = Config(n=1, k=16)
    packets.append(Packet("n1", cfg, random_channel(rng, 1, 0.0), stop=STOP_COUNT))

    cfg = Config(n=5, k=12)
    packets.append(Packet("k>n", cfg, random_channel(rng, 5, 10.0), stop=STOP_COUNT))

    cfg = Config(n=8, k=1, budget=0xFFFFFFFF)
    packets.append(Packet("k1maxbud", cfg, random_channel(rng, 8, 10.0), stop=STOP_COUNT))

    cfg = Config(n=4, k=0)
    packets.append(Packet("k0", cfg, random_channel(rng, 4, 10.0), stop=STOP_COUNT))

    # Stop rule: search for a channel where the rule ends the decision early
    for attempt in range(400):
        cfg = Config(n=12, k=12, sigma2=1 << rng.randint(14, 22), budget=1 << rng.randint(12, 18),
                     stop_rule=True)
        channel = random_channel(rng, 12, 30.0)
        stopped = decide(channel, cfg)
        full = decide(channel, Config(n=12, k=12, sigma2=cfg.sigma2, budget=cfg.budget))
        if 0 < len(stopped["selected"]) < len(full["selected"]):
            packets.append(Packet("stop", cfg, channel, stop=STOP_RULE))
            break
    else:
        raise SystemExit("no stop-rule case found")

    cfg = Config(n=32, k=16, stop_rule=True)
    packets.append(Packet("stop32", cfg, random_channel(rng, 32, 30.0), stop=STOP_RULE))

    # Nearly collinear pair among random users
    channel = random_channel(rng, 6, 6.0)
    channel[3] = quantize(collinear(rng, to_complex(channel[1]), 40.0))
    packets.append(Packet("colin", Config(n=6, k=6), channel, stop=STOP_FLOOR))

    packets.append(Packet("gain42", Config(n=16, k=16), random_channel(rng, 16, 42.0)))

    channel = random_channel(rng, 6, 10.0)
    channel[2] = [(0, 0)] * ANTENNAS
    packets.append(Packet("zero", Config(n=6, k=6), channel))

    channel = random_channel(rng, 6, 10.0)
    channel[4] = list(channel[1])
    packets.append(Packet("ties", Config(n=6, k=6), channel))

    # Two strong, nearly collinear users and a weak orthogonal one
    strong = gaussian_vector(rng, 0.3)
    other = collinear(rng, strong, 30.0)
    weak = orthogonal(rng, [strong, other], 0.3 * 10.0 ** (-36.0 / 20.0))
    channel = [quantize(strong), quantize(weak), quantize(other)]
    packets.append(Packet("review", Config(n=3, k=3, floor=6), channel, reference=True))

    channel = [[(32767 if a % 2 else -32768, -32768 if a % 3 else 32767) for a in range(ANTENNAS)]]
    channel += random_channel(rng, 3, 0.0, amplitude=0.7)
    packets.append(Packet("fullscal", Config(n=4, k=4), channel))

    channel = random_channel(rng, 10, 20.0)
    packets.append(Packet("floor0", Config(n=10, k=10, floor=0), channel, stop=STOP_FLOOR))
    packets.append(Packet("floor31", Config(n=10, k=10, floor=31), channel))
    packets.append(Packet("sigma0", Config(n=10, k=10, sigma2=0), channel))
    packets.append(Packet("sigmamax", Config(n=10, k=10, sigma2=0xFFFFFFFF), channel))
    packets.append(Packet("budget0", Config(n=10, k=10, budget=0), channel))
    packets.append(Packet("k20", Config(n=32, k=20, floor=3), random_channel(rng, 32, 10.0)))
    packets.append(Packet("tiny", Config(n=7, k=7), random_channel(rng, 7, 0.0, amplitude=0.0005)))

    # Only two of five users are independent, and the floor ends the selection
    channel = random_channel(rng, 2, 6.0)
    channel += [combination(rng, channel) for _ in range(3)]
    packets.append(Packet("rank2", Config(n=5, k=5), channel, stop=STOP_FLOOR))

    # The same with the stop rule on. At the step that finds no candidate
    # above its floor the rule has no sum rate to judge, and the floor counts.
    channel = random_channel(rng, 3, 6.0)
    channel += [combination(rng, channel) for _ in range(3)]
    packets.append(Packet("flrrule", Config(n=6, k=6, stop_rule=True, min_gain=1), channel, stop=STOP_FLOOR))

    # With no budget no user adds to the sum rate, and the stop rule ends the first step
    packets.append(Packet("rulenone", Config(n=4, k=4, budget=0, stop_rule=True), random_channel(rng, 4, 10.0),
                          stop=STOP_RULE))

    # K reached below N with the stop rule on
    packets.append(Packet("krule", Config(n=10, k=3, stop_rule=True), random_channel(rng, 10, 10.0),
                          stop=STOP_COUNT))
    return packets


def corners():
    packets = corner_packets()
    review = next(p for p in packets if p.name == "review")
    print(f"review case: model selects {review.out['selected']} "
          f"(sum {review.out['sum_rate'] / 1024.0:.3f}, true {review.true_rate:.3f}), "
          f"double precision selects {review.ref_selected} (sum {review.ref_rate:.3f})")
    write_cases("corners", packets, "corner cases of the selection")


def random_sets():
    for seed in (1, 2):
        rng = random.Random(300 + seed)
        packets = []
        for i in range(14):
            cfg = random_config(rng)
            channel = random_channel(rng, cfg.n, rng.choice([0.0, 10.0, 20.0, 30.0, 42.0]),
                                     amplitude=rng.choice([0.05, 0.25, 0.5]))
            packets.append(Packet(f"rand{i}", cfg, channel))
        write_cases(f"random{seed}", packets, f"random channels and configurations, seed {seed}")


def scales():
    rng = random.Random(707)
    packets = []

    # Users far below the strongest, whose Gram diagonals only their scales
    # keep from rounding to zero. Every user index takes every energy bit
    # length of one bit set (1, 2, 4, 8 and 16) once. A packet holds four
    # strong users and twelve weak ones on antennas of their own, and the
    # others are zero, so every valid user is selected.
    weak_entries = {1: (1, 0), 2: (1, -1), 4: (3, -1), 8: (10, -7), 16: (180, -100)}
    pairs = [(k, bits) for bits in weak_entries for k in range(32)]
    for first in range(0, len(pairs), 12):
        chunk = pairs[first:first + 12]
        weak = [k for k, _ in chunk]
        strong = rng.sample([k for k in range(32) if k not in weak], 4)
        channel = [[(0, 0)] * ANTENNAS for _ in range(32)]
        for k in strong:
            channel[k] = random_channel(rng, 1, 10.0)[0]
        for (k, bits), antenna in zip(chunk, rng.sample(range(ANTENNAS), len(chunk))):
            channel[k][antenna] = weak_entries[bits]
        packets.append(Packet(f"weak{first // 12}", Config(n=32, k=16, floor=8 + first % 24), channel))

    # Energies below 32: every Schur complement has its leading one below bit 14
    for name, sigma2, floor in (("micro1", 1, 31), ("micro2", 4096, 8), ("micro3", 7, 8)):
        channel = []
        for _ in range(rng.randint(6, 9)):
            user = [(0, 0)] * ANTENNAS
            for _ in range(rng.randint(1, 3)):
                user[rng.randrange(8)] = (rng.randint(-2, 2), rng.randint(-2, 2))
            if user == [(0, 0)] * ANTENNAS:
                user[0] = (1, 0)
            channel.append(user)
        packets.append(Packet(name, Config(n=len(channel), k=len(channel), sigma2=sigma2, floor=floor),
                              channel))

    # Nearly collinear users with SCHUR_FLOOR 31, so that a small c stays valid
    for closeness in (30.0, 45.0, 60.0):
        channel = random_channel(rng, 6, 10.0)
        base = to_complex(channel[1])
        for k in (3, 4, 5):
            channel[k] = quantize(collinear(rng, base, closeness + rng.uniform(-5.0, 5.0)))
        packets.append(Packet(f"col{int(closeness)}", Config(n=6, k=6, floor=31), channel,
                              stop=STOP_COUNT if closeness < 45.0 else STOP_FLOOR))

    # Levels that saturate by a left shift
    channel = random_channel(rng, 10, 42.0, amplitude=0.05)
    packets.append(Packet("satlvl", Config(n=10, k=10, sigma2=0x6B8B_4567, budget=0xFFFFFFFF), channel))

    # sigma2 * rm lies 8 above a tie of q = RNE(sigma2 * rm, 16). User 1 of
    # qtie1 and user 0 of qtie4 have the Gram diagonals that give rm = 32776
    # (sigma2 1) and rm = 40962 (sigma2 4), and the first step goes to another
    # user only because q rounds up.
    for name, sigma2, energies in (("qtie1", 1, (30000, 32760, 24000)), ("qtie4", 4, (26213, 30000, 28000))):
        channel = [exact_energy_user(rng, energy) for energy in energies]
        packets.append(Packet(name, Config(n=3, k=3, sigma2=sigma2), channel))

    write_cases("scales", packets, "scales, saturated levels and rounding ties")


def errors():
    rng = random.Random(404)
    packets = []
    good = Config(n=3, k=3)
    packets.append(Packet("good0", good, random_channel(rng, 3, 10.0)))
    packets.append(Packet("early", Config(n=4, k=4), random_channel(rng, 4, 10.0), beats=70))
    packets.append(Packet("good1", good, random_channel(rng, 3, 10.0)))
    packets.append(Packet("late", Config(n=2, k=2), random_channel(rng, 2, 10.0), beats=64 + 37))
    packets.append(Packet("late1", Config(n=1, k=1), random_channel(rng, 1, 10.0), beats=33))
    packets.append(Packet("early1", Config(n=1, k=1), random_channel(rng, 1, 10.0), beats=1))
    packets.append(Packet("n0", Config(n=1, k=4), None, candidates=0, beats=32))
    packets.append(Packet("n0short", Config(n=1, k=4), None, candidates=0, beats=1))
    packets.append(Packet("n33", Config(n=32, k=16), None, candidates=33, beats=32 * 33))
    packets.append(Packet("n63", Config(n=32, k=16), None, candidates=63, beats=5))
    packets.append(Packet("good2", Config(n=5, k=2), random_channel(rng, 5, 10.0)))
    packets.append(Packet("early31", Config(n=32, k=16), random_channel(rng, 32, 10.0), beats=32 * 31))
    packets.append(Packet("good3", good, random_channel(rng, 3, 10.0)))
    for packet in packets:
        assert (packet.out["beats"][-1] >> 29) & 3 == STOP_COUNT, packet.name
    write_cases("errors", packets, "error packets between good ones")


def stalls():
    rng = random.Random(505)
    packets = []
    for i, n in enumerate((9, 32, 4, 17)):
        packets.append(Packet(f"stall{i}", Config(n=n, k=min(n, 16)), random_channel(rng, n, 20.0)))
    write_cases("stalls", packets, "packets under back-pressure")


def resets():
    rng = random.Random(606)
    packets = [Packet("reset0", Config(n=4, k=3), random_channel(rng, 4, 10.0), stop=STOP_COUNT),
               Packet("reset1", Config(n=6, k=4), random_channel(rng, 6, 10.0), stop=STOP_COUNT)]
    for packet in packets:
        assert len(packet.out["selected"]) >= 2

    # Decisions before a reset, each ending otherwise than the one after it
    packets.append(Packet("rstrule", Config(n=4, k=4, stop_rule=True, min_gain=0x4000),
                          random_channel(rng, 4, 10.0), stop=STOP_RULE))
    channel = random_channel(rng, 2, 6.0)
    channel += [combination(rng, channel) for _ in range(2)]
    packets.append(Packet("rstfloor", Config(n=4, k=4), channel, stop=STOP_FLOOR))
    packets.append(Packet("rstk0", Config(n=3, k=0), random_channel(rng, 3, 10.0), stop=STOP_COUNT))
    write_cases("resets", packets, "packets cut by resets")


def mingain():
    base = {p.name: p for p in corner_packets()}
    stop, stop32 = base["stop"], base["stop32"]
    packets = []

    def variant(name, packet, gain, stop_rule=True, other=None):
        cfg = replace(packet.cfg, stop_rule=stop_rule, min_gain=gain)
        result = Packet(name, cfg, packet.channel, other_gain=other,
                        stop=STOP_RULE if stop_rule else STOP_COUNT)
        if other is not None:
            assert result.out["beats"] != variant(name, packet, other, stop_rule).out["beats"], name
        return result

    def users(packet):
        return len(packet.out["selected"])

    # Stop rule on, stop32 channel. A gain only cuts the MIN_GAIN 0 path
    # short, so the user count at any gain follows from that path's gain per
    # step.
    steps = stop32.out["steps"]
    step_gains = [b["rate"] - a["rate"] for a, b in zip(steps, steps[1:])]

    def users_at(gain):
        return 1 + next((i for i, step in enumerate(step_gains) if step <= gain), len(step_gains))

    # Boundary pairs on the smallest and a middle step gain, then values with
    # one high bit, so that every MIN_GAIN bit stuck at 0 or at 1 changes the
    # user count of at least one packet here.
    smallest = step_gains[-1]
    middle = step_gains[9]
    gains = [0x8005, 0x0000, smallest, smallest - 1, middle, middle - 1,
             step_gains[4] - 1, step_gains[1], 0x2005, 0x4005, 0xFFFF]
    for bit in range(16):
        for level in (0, 1):
            assert any(users_at(g) != users_at((g & ~(1 << bit)) | level << bit) for g in gains), (bit, level)

    for gain in gains:
        packet = variant(f"s32g{gain:04x}", stop32, gain)
        assert users(packet) == users_at(gain), gain
        packets.append(packet)
    assert packets[1].out["beats"] == stop32.out["beats"]
    assert users(packets[-1]) == 1
    assert users(packets[2]) < users(packets[3]) and users(packets[4]) < users(packets[5])

    # Stop rule on, stop channel, two users at MIN_GAIN 0
    small = stop.out["steps"][1]["rate"] - stop.out["steps"][0]["rate"]
    for gain in (small, small - 1, 0):
        packets.append(variant(f"s12g{gain:04x}", stop, gain))
    assert users(packets[-3]) == 1 and packets[-1].out["beats"] == stop.out["beats"]

    # Stop rule off: MIN_GAIN changes nothing
    plain = Packet("plain", replace(stop32.cfg, stop_rule=False), stop32.channel)
    for gain in (middle, 0xFFFF):
        packets.append(variant(f"offg{gain:04x}", stop32, gain, stop_rule=False))
        assert packets[-1].out["beats"] == plain.out["beats"]
        assert packets[-1].out["beats"] != variant("on", stop32, gain).out["beats"]

    # Random channels and configurations, the gain on a step boundary
    rng = random.Random(808)
    extra = []
    while len(extra) < 4:
        n = rng.randint(6, 16)
        cfg = Config(n=n, k=n, sigma2=int(2.0 ** rng.uniform(4.0, 20.0)),
                     budget=int(2.0 ** rng.uniform(12.0, 30.0)), floor=rng.randint(4, 16), stop_rule=True)
        channel = random_channel(rng, n, rng.choice([10.0, 20.0, 30.0]))
        path = decide(channel, cfg)["steps"]
        if len(path) < 3:
            continue
        step = rng.randrange(1, len(path))
        gain = path[step]["rate"] - path[step - 1]["rate"] - rng.randint(0, 1)
        if not 0 < gain <= 0xFFFF:
            continue
        extra.append(Packet(f"rand{len(extra)}", replace(cfg, min_gain=gain), channel, stop=STOP_RULE))
    packets += extra

    # Packets of the bench's own sequences, each with another gain that
    # changes its result: a write during the decision, a write while the
    # first beat waits for ENABLE, and the two lone resets
    packets.append(variant("wrdecA", stop32, middle, other=4000))
    packets.append(variant("wrdecB", stop32, 4000, other=middle))
    packets.append(variant("enwait", stop, small - 1, other=small))
    packets.append(variant("regrst", stop32, step_gains[4] - 1, other=0))
    packets.append(variant("corerst", stop, small, other=0))
    write_cases("mingain", packets, "MIN_GAIN and the minimum-gain stop rule")


def main():
    workload()
    corners()
    random_sets()
    scales()
    errors()
    stalls()
    resets()
    mingain()


if __name__ == "__main__":
    main()
