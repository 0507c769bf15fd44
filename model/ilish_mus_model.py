# =============================================================================
# ilish_mus_model.py    Bit-exact model of the Ilish-MUS user selector
# =============================================================================

import math
from dataclasses import dataclass

# -----------------------------------------------------------------------------
# Sizes and formats
# -----------------------------------------------------------------------------

ANTENNAS = 64
MAX_USERS = 32
MAX_SELECTED = 16
BEATS_PER_USER = ANTENNAS // 2

V_FRAC = 11                 # v in Q4.11
C_FRAC = 9                  # c mantissa: c = cm * 2^-9 in Gram mantissa units
LEVEL_MAX = (1 << 40) - 1
POWER_MAX = (1 << 32) - 1
ERROR_SUMMARY = 0x8000_0000

# Summary STOP_REASON codes
STOP_COUNT = 0
STOP_FLOOR = 1
STOP_RULE  = 2

ID_CODE = 0x1D5E
ID_VERSION = 0x03
RATE_MAX = (1 << 20) - 1       # sum rate, Q10.10


@dataclass
class Config:
    n: int = 32
    k: int = 16
    sigma2: int = 0x0000_1000
    budget: int = 0x0010_0000
    floor: int = 8
    stop_rule: bool = False
    min_gain: int = 0           # Q6.10, 16 bits


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def rne_shift(x, n):
    """x / 2^n rounded to nearest, ties to even, for n > 0; x * 2^-n for n <= 0."""
    if n <= 0:
        return x << (-n)
    q = x >> n
    rem = x - (q << n)
    half = 1 << (n - 1)
    if rem > half or (rem == half and (q & 1)):
        q += 1
    return q


def sat(x, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return max(lo, min(hi, x))


def satu(x, bits):
    return max(0, min((1 << bits) - 1, x))


def csat16(z):
    return (sat(z[0], 16), sat(z[1], 16))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def crne(z, n):
    return (rne_shift(z[0], n), rne_shift(z[1], n))


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def seed_entry(i):
    # round(2^23 / (129 + 2i)), the reciprocal of the bin centre 1 + (i + 0.5)/64
    return ((1 << 24) // (129 + 2 * i) + 1) >> 1


SEED = [seed_entry(i) for i in range(64)]


def log_entry(i):
    return int(math.floor(math.log2(1.0 + i / 64.0) * 4096.0 + 0.5))


LOG = [log_entry(i) for i in range(65)]          # LOG[64] = 4096 is implied, not stored

RM = [0] + [-(-65536 // m) for m in range(1, 17)]  # ceil(2^16 / m)


# -----------------------------------------------------------------------------
# Reciprocal unit
# -----------------------------------------------------------------------------

def recip(x):
    """1/x for 1 <= x < 2^25: returns (rm, er) with 1/x ~= rm * 2^-er * 2^9."""
    assert 1 <= x < (1 << 25)
    p = x.bit_length() - 1
    xn = x << (24 - p)
    idx = (xn >> 18) & 63
    y = SEED[idx]
    for _ in range(2):
        t = (xn * y) >> 24
        y = (y * ((1 << 17) - t)) >> 16
    return min(y, 0xFFFF), p + 7


# -----------------------------------------------------------------------------
# Rate unit
# -----------------------------------------------------------------------------

def lg(x):
    """log2(x) in Q6.10 from the interpolated 64-entry table, 1 <= x < 2^48."""
    assert 1 <= x < (1 << 48)
    p = x.bit_length() - 1
    xn = x << (47 - p)
    idx = (xn >> 41) & 63
    fr = (xn >> 31) & 1023
    interp = LOG[idx] + (((LOG[idx + 1] - LOG[idx]) * fr) >> 10)
    return (p << 10) + ((interp + 2) >> 2)


def waterfill(levels, budget):
    """Water-filling over noise levels (each >= 1) with budget P."""
    order = sorted(levels)
    total = budget
    mstar = 0
    tm = 0
    for m, level in enumerate(order, start=1):
        total += level
        if total > m * level:
            mstar = m
            tm = total
        else:
            break
    if mstar == 0:
        return dict(mstar=0, mu=0, rates=[0] * len(levels), powers=[0] * len(levels), sum=0)
    mu = (tm * RM[mstar]) >> 16
    top = order[mstar - 1]
    lmu = lg(mu)
    rates = []
    powers = []
    for level in levels:
        if level <= top:
            rates.append(lmu - lg(level))
            powers.append(min(POWER_MAX, mu - level))
        else:
            rates.append(0)
            powers.append(0)
    return dict(mstar=mstar, mu=mu, rates=rates, powers=powers, sum=sum(rates))


def noise_na(sigma2, diag_re, sh, e_user, ea):
    return satu(rne_shift(sigma2 * max(diag_re, 0), -(30 - sh + 2 * e_user - ea)), 40)


def noise_nv(q, w, sh, e_user, er):
    return satu(rne_shift(q * w, -(24 - sh + 2 * e_user - er)), 40)


def noise_nk(q, sh, e_k, er):
    return max(1, satu(rne_shift(q, -(46 - sh + 2 * e_k - er)), 40))


# -----------------------------------------------------------------------------
# Channel stream
# -----------------------------------------------------------------------------

def cword(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def pack_channel(h):
    """Channel packet: 32 beats per user, two antennas a beat."""
    beats = []
    for user in h:
        for a in range(0, ANTENNAS, 2):
            beats.append(cword(user[a]) | (cword(user[a + 1]) << 32))
    return beats


# -----------------------------------------------------------------------------
# Gram passes
# -----------------------------------------------------------------------------

def gram(h):
    """Per-user scales e, shared shift sh and the Gram mantissas gm[j][k] (k >= j)."""
    n = len(h)
    diag = [sum(i * i + q * q for (i, q) in user) for user in h]
    bits = [d.bit_length() for d in diag]
    bmax = max(bits)
    e = [((bmax - b) >> 1) if d > 0 else 0 for d, b in zip(diag, bits)]
    sh = max(bmax - 15, 0)
    gm = [[None] * n for _ in range(n)]
    for j in range(n):
        for k in range(j, n):
            acc = (0, 0)
            for a in range(ANTENNAS):
                acc = cadd(acc, cmul(cconj(h[j][a]), h[k][a]))
            gm[j][k] = csat16(crne(acc, sh - e[j] - e[k]))
    return e, sh, gm


def gram_entry(gm, row, col):
    if col >= row:
        return gm[row][col]
    return cconj(gm[col][row])


# -----------------------------------------------------------------------------
# Selection
# -----------------------------------------------------------------------------

class Selector:
    def __init__(self, h, cfg):
        self.cfg = cfg
        self.n = len(h)
        self.e, self.sh, self.gm = gram(h)
        self.sel = []
        self.am = []
        self.ea = 0
        self.na = []

    def evaluate_v(self, k):
        s = len(self.sel)
        g = [gram_entry(self.gm, self.sel[i], k) for i in range(s)]
        v = []
        for i in range(s):
            acc = (0, 0)
            for j in range(s):
                acc = cadd(acc, cmul(self.am[i][j], g[j]))
            v.append(csat16(crne(acc, self.ea - V_FRAC)))
        dot = 0
        for i in range(s):
            dot += cmul(cconj(g[i]), v[i])[0]
        gkk = self.gm[k][k][0]
        cm = sat(rne_shift((gkk << V_FRAC) - dot, 2), 26)
        valid = (cm << self.cfg.floor) > (gkk << C_FRAC)
        return g, v, cm, valid

    def evaluate(self, k):
        s = len(self.sel)
        g, v, cm, valid = self.evaluate_v(k)
        if not valid:
            return None
        rm, er = recip(cm)
        q = rne_shift(self.cfg.sigma2 * rm, 16)
        levels = []
        for i in range(s):
            w = v[i][0] * v[i][0] + v[i][1] * v[i][1]
            nv = noise_nv(q, w, self.sh, self.e[self.sel[i]], er)
            levels.append(max(1, min(LEVEL_MAX, self.na[i] + nv)))
        levels.append(noise_nk(q, self.sh, self.e[k], er))
        wf = waterfill(levels, self.cfg.budget)
        return dict(k=k, v=v, rm=rm, er=er, cm=cm, levels=levels, rate=wf['sum'])

    def commit(self, best):
        s = len(self.sel)
        v = best['v']
        rm = best['rm']
        er = best['er']
        if s == 0:
            exp = 16 - er
        else:
            ba = max(self.am[i][i][0] for i in range(s)).bit_length()
            bw = max(max(abs(z[0]), abs(z[1])) for z in v).bit_length()
            exp = max(16 - er, max(ba - self.ea, 2 * bw - 5 - er) + 1)
        ea_new = 15 - exp
        size = s + 1
        an = [[(0, 0)] * size for _ in range(size)]
        for i in range(s):
            for j in range(s):
                pv = cmul(v[i], cconj(v[j]))
                parts = []
                for part in range(2):
                    t1 = self.am[i][j][part]
                    t1 = t1 << (ea_new - self.ea + 8) if ea_new - self.ea + 8 >= 0 else t1 >> (self.ea - ea_new - 8)
                    t2 = rm * pv[part]
                    sh2 = ea_new - er - 14
                    t2 = t2 << sh2 if sh2 >= 0 else t2 >> (-sh2)
                    parts.append(sat(rne_shift(t1 + t2, 8), 16))
                an[i][j] = (parts[0], parts[1])
        for i in range(s):
            border = csat16(crne((-rm * v[i][0], -rm * v[i][1]), er + V_FRAC - ea_new))
            an[i][s] = border
            an[s][i] = cconj(border)
        an[s][s] = (sat(rne_shift(rm, er - ea_new), 16), 0)
        self.sel.append(best['k'])
        self.am = an
        self.ea = ea_new
        self.na = [noise_na(self.cfg.sigma2, an[i][i][0], self.sh, self.e[self.sel[i]], ea_new)
                   for i in range(size)]

    def run(self):
        cfg = self.cfg
        keff = min(cfg.k, self.n, MAX_SELECTED)
        # The first user is taken on any sum rate above zero; every later
        # user must add more than min_gain. The threshold is formed at 21
        # bits and held at the largest sum rate, which decides alike.
        threshold = 0
        steps = []
        self.stop_reason = STOP_COUNT
        while len(self.sel) < keff:
            best = None
            for k in range(self.n):
                if k in self.sel:
                    continue
                ev = self.evaluate(k)
                if ev is None:
                    continue
                if best is None or ev['rate'] > best['rate']:
                    best = ev
            if best is None:
                self.stop_reason = STOP_FLOOR
                break
            if cfg.stop_rule and best['rate'] <= threshold:
                self.stop_reason = STOP_RULE
                break
            steps.append(dict(k=best['k'], rate=best['rate']))
            self.commit(best)
            threshold = min(best['rate'] + (cfg.min_gain & 0xFFFF), RATE_MAX)
        return steps

    def report(self):
        levels = [max(1, x) for x in self.na[:len(self.sel)]]
        if not levels:
            return dict(rates=[], powers=[], sum=0)
        return waterfill(levels, self.cfg.budget)


# -----------------------------------------------------------------------------
# Whole decision
# -----------------------------------------------------------------------------

def summary_beat(error, count, rate, reason=STOP_COUNT):
    return (int(error) << 31) | (reason << 29) | (count << 24) | (rate & 0xFFFFF)


def decide_error(cfg=None):
    return dict(beats=[ERROR_SUMMARY], selected=[], rates=[], powers=[], sum_rate=0, error=True)


def decide(h, cfg):
    """Result packet of one decision on channel matrix h (list of users, 64 (I, Q) pairs each)."""
    if not (1 <= cfg.n <= MAX_USERS) or len(h) != cfg.n:
        return decide_error(cfg)
    selector = Selector(h, cfg)
    steps = selector.run()
    rep = selector.report()
    beats = []
    for i, user in enumerate(selector.sel):
        beats.append((rep['rates'][i] << 16) | user)
        beats.append(rep['powers'][i])
    beats.append(summary_beat(False, len(selector.sel), rep['sum'], selector.stop_reason))
    return dict(beats=beats, selected=list(selector.sel), rates=list(rep['rates']),
                powers=list(rep['powers']), sum_rate=rep['sum'], error=False, steps=steps,
                stop_reason=selector.stop_reason,
                e=selector.e, sh=selector.sh)


# -----------------------------------------------------------------------------
# Double-precision reference
# -----------------------------------------------------------------------------

def _inverse(m):
    n = len(m)
    a = [list(row) + [1.0 if i == j else 0.0 for j in range(n)] for i, row in enumerate(m)]
    for c in range(n):
        p = max(range(c, n), key=lambda r: abs(a[r][c]))
        a[c], a[p] = a[p], a[c]
        piv = a[c][c]
        if abs(piv) == 0.0:
            return None
        a[c] = [x / piv for x in a[c]]
        for r in range(n):
            if r != c:
                f = a[r][c]
                if f != 0:
                    a[r] = [x - f * y for x, y in zip(a[r], a[c])]
    return [row[n:] for row in a]


def _waterfill_float(levels, budget):
    order = sorted(levels)
    mu = 0.0
    for m in range(1, len(order) + 1):
        trial = (budget + sum(order[:m])) / m
        if trial > order[m - 1]:
            mu = trial
        else:
            break
    return sum(math.log2(mu / x) for x in levels if x < mu)


def _gram_float(h):
    hc = [[complex(i, q) / 32768.0 for (i, q) in user] for user in h]
    n = len(h)
    return [[sum(hc[j][a].conjugate() * hc[k][a] for a in range(ANTENNAS)) for k in range(n)] for j in range(n)]


def reference_rate(h, cfg, selected):
    """Double-precision water-filled sum rate of a given set."""
    if not selected:
        return 0.0
    g = _gram_float(h)
    inv = _inverse([[g[a][b] for b in selected] for a in selected])
    levels = [max(cfg.sigma2 * inv[i][i].real, 1.0) for i in range(len(selected))]
    return _waterfill_float(levels, float(cfg.budget))


def reference_select(h, cfg):
    """Greedy zero-forcing selection in double precision, same rules as the design."""
    n = len(h)
    g = _gram_float(h)
    sel = []
    current = 0.0
    keff = min(cfg.k, n, MAX_SELECTED)
    while len(sel) < keff:
        best = None
        for k in range(n):
            if k in sel:
                continue
            s = sel + [k]
            gs = [[g[a][b] for b in s] for a in s]
            sub = [[g[a][b] for b in sel] for a in sel]
            if sel:
                inv_sub = _inverse(sub)
                gk = [g[a][k] for a in sel]
                quad = sum((gk[a].conjugate() * sum(inv_sub[a][b] * gk[b] for b in range(len(sel)))) for a in range(len(sel)))
                c = (g[k][k] - quad).real
            else:
                c = g[k][k].real
            if c <= g[k][k].real * 2.0 ** -cfg.floor or c <= 0:
                continue
            inv = _inverse(gs)
            if inv is None:
                continue
            levels = [max(cfg.sigma2 * inv[i][i].real, 1.0) for i in range(len(s))]
            rate = _waterfill_float(levels, float(cfg.budget))
            if best is None or rate > best[1] + 1e-12:
                best = (k, rate)
        if best is None:
            break
        if cfg.stop_rule and best[1] <= current + (cfg.min_gain / 1024.0 if sel else 0.0):
            break
        sel.append(best[0])
        current = best[1]
    return dict(selected=sel, sum_rate=current)
