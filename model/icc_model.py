"""Bit-exact reference model of the Forkbeard-ICC canceller at its ports."""

import math


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# twiddle tables

TWIDDLE = [(round_away(16384 * math.cos(2 * math.pi * m / 128)),
            round_away(-16384 * math.sin(2 * math.pi * m / 128))) for m in range(128)]

SPLIT = [(round_away(16384 * math.cos(math.pi * k / 128)),
          round_away(-16384 * math.sin(math.pi * k / 128))) for k in range(129)]


def twiddle(index, inverse):
    value = TWIDDLE[index % 128]
    return conj(value) if inverse else value


def scaled(value, shift):
    return (sat(rnd(value[0], shift), 16), sat(rnd(value[1], shift), 16))


def mul_i(value):
    return (-value[1], value[0])


def transform(data, inverse=False):
    """128-point transform, radix 2 then three radix-4 stages.

    The forward transform is divided by 128 over its stages, the inverse is not scaled.
    """
    x = list(data)
    shift2 = 0 if inverse else 1
    shift4 = 0 if inverse else 2

    # radix-2 stage
    for m in range(64):
        a = x[m]
        b = x[m + 64]
        x[m] = scaled((a[0] + b[0], a[1] + b[1]), shift2)
        x[m + 64] = scaled(cmul((a[0] - b[0], a[1] - b[1]), twiddle(m, inverse)), 14 + shift2)

    # radix-4 stages
    for span in (16, 4, 1):
        step = 128 // (4 * span)
        for group in range(0, 128, 4 * span):
            for m in range(span):
                a, b, c, d = (x[group + m + q * span] for q in range(4))
                ib = mul_i(b)
                id_ = mul_i(d)
                t0 = (a[0] + b[0] + c[0] + d[0], a[1] + b[1] + c[1] + d[1])
                t2 = (a[0] - b[0] + c[0] - d[0], a[1] - b[1] + c[1] - d[1])
                minus = (a[0] - ib[0] - c[0] + id_[0], a[1] - ib[1] - c[1] + id_[1])
                plus = (a[0] + ib[0] - c[0] - id_[0], a[1] + ib[1] - c[1] - id_[1])
                t1, t3 = (plus, minus) if inverse else (minus, plus)
                for q, t in enumerate((t0, t1, t2, t3)):
                    x[group + m + q * span] = scaled(cmul(t, twiddle(q * m * step, inverse)), 14 + shift4)

    # digit-reversed order to natural order
    result = [None] * 128
    for position in range(128):
        b0 = position >> 6
        d1 = (position >> 4) & 3
        d2 = (position >> 2) & 3
        d3 = position & 3
        result[b0 + 2 * d1 + 8 * d2 + 32 * d3] = x[position]
    return result


def split(spectrum):
    """Bins 0 to 128 of the real 256-point spectrum, divided by 256."""
    bins = []
    for k in range(129):
        zk = spectrum[k % 128]
        zm = conj(spectrum[(128 - k) % 128])
        p = (zk[0] + zm[0], zk[1] + zm[1])
        q = (zk[0] - zm[0], zk[1] - zm[1])
        factor = (SPLIT[k][1], -SPLIT[k][0])
        r = cmul(q, factor)
        bins.append(scaled((p[0] * 16384 + r[0], p[1] * 16384 + r[1]), 16))
    return bins


def merge(bins):
    """128-point complex spectrum whose inverse gives the even and odd samples."""
    spectrum = []
    for k in range(128):
        yk = bins[k]
        ym = conj(bins[128 - k])
        p = (yk[0] + ym[0], yk[1] + ym[1])
        q = (yk[0] - ym[0], yk[1] - ym[1])
        factor = (SPLIT[k][1], SPLIT[k][0])
        r = cmul(q, factor)
        spectrum.append(scaled((p[0] * 16384 + r[0], p[1] * 16384 + r[1]), 14))
    return spectrum


def real_spectrum(block):
    packed = [(block[2 * m], block[2 * m + 1]) for m in range(128)]
    return split(transform(packed))


# c is held one step inside -1.0 to 1.0 by its update, where a section with rho below 1.0 is stable.
# At exactly 1.0 the rounded rho products put a pole on the unit circle for RHO from 0x7F81. A host
# write may still set any 18-bit value, which the next update brings back into that range.
C_LIMIT = (1 << 16) - 1


class Notch:
    def __init__(self):
        self.c = 0
        self.u1 = 0
        self.u2 = 0
        self.v1 = 0
        self.v2 = 0
        self.gradient = None

    def step(self, u, enable, mu, rho, c_write=None):
        if c_write is not None:
            self.c = sat(c_write, 18)
            self.gradient = None
        if not enable:
            return u
        if self.gradient is not None:
            self.c = self.bounded(self.c + rnd(self.gradient, 12 + mu))
        r2 = rnd(rho * rho, 15)
        rc = sat(rnd(rho * self.c, 15), 18)
        p1 = r2 * self.v2
        p2 = rc * self.v1
        p3 = self.c * self.u1
        acc = (u + self.u2) * 65536 - 2 * p3 + 2 * p2 - 2 * p1
        v = sat(rnd(acc, 16), 16)
        self.gradient = v * self.u1
        self.u2 = self.u1
        self.u1 = u
        self.v2 = self.v1
        self.v1 = v
        return v

    @staticmethod
    def bounded(c):
        return min(max(c, -C_LIMIT), C_LIMIT)


class Registers:
    def __init__(self, sections):
        self.pred_en = 0
        self.mu = 2
        self.delay_m1 = 0
        self.elimit = 0xFF
        self.notch_en = 0
        self.notch_mu = 4
        self.rho = 0x7800
        self.sections = sections


class Canceller:
    """Sample-level model. Register writes are events applied before a given sample.

    Coefficient writes can also be frame events, applied where a host access lands in the frame
    schedule: before the multiply pass of frame j (after the update of frame j - 1), or between the
    multiply pass of frame j and its update, which then adds its step to the written value.
    """

    def __init__(self, sections=4):
        self.sections = sections
        self.regs = Registers(sections)
        self.notches = [Notch() for _ in range(sections)]
        self.coef = [(0, 0)] * 129
        self.x = []
        self.residuals = []
        self.energies = []
        self.frames = []
        self.saturated = []
        self.clipped = []
        self.delay_active = 1
        self.next_frame = 1
        self.pending = [(0, 0, self.regs.mu, 1)]
        self.pending_c = {}
        self.frame_writes = {}
        self.update_writes = {}

    def write(self, name, value):
        r = self.regs
        if name == 'CTRL':
            r.pred_en = value & 1
            r.mu = (value >> 4) & 15
            r.delay_m1 = (value >> 8) & 15
            r.elimit = (value >> 24) & 255
        elif name == 'NOTCH_CTRL':
            r.notch_en = value & ((1 << self.sections) - 1)
            r.notch_mu = (value >> 8) & 15
            r.rho = (value >> 16) & 0xFFFF
        elif name.startswith('NOTCH_C'):
            index = int(name[len('NOTCH_C'):])
            raw = value & 0x3FFFF
            self.pending_c[index] = raw - (1 << 18) if raw & (1 << 17) else raw
        elif name == 'COEF':
            bin_index, real, imag = value
            self.coef[bin_index] = (sat(real, 24), sat(imag, 24))
        else:
            raise ValueError(name)

    def run(self, samples, events=(), frame_events=()):
        """samples: 14-bit signed ADC values; events: (sample index, register, value);
        frame_events: (frame, 'COEF', (bin, real, imaginary)) before the frame's multiply pass, or
        (frame, 'COEF', (bin, real, imaginary), 'update') after it and before the frame's update."""
        for frame, name, value, *point in frame_events:
            writes = self.update_writes if point == ['update'] else self.frame_writes
            writes.setdefault(frame, []).append((name, value))
        schedule = {}
        for index, name, value in events:
            schedule.setdefault(index, []).append((name, value))
        for n, sample in enumerate(samples):
            self.pending_c = {}
            for name, value in schedule.get(n, []):
                self.write(name, value)
            u = sat(sample, 14)
            for i, notch in enumerate(self.notches):
                enable = (self.regs.notch_en >> i) & 1
                u = notch.step(u, enable, self.regs.notch_mu, self.regs.rho,
                               self.pending_c.get(i))
            self.x.append(u)
            self.boundary_check(n)
            while self.pending and 128 * self.pending[0][0] + 127 == n:
                self.frame(*self.pending.pop(0))
        return self.residuals

    def sample(self, n):
        return self.x[n] if 0 <= n < len(self.x) else 0

    def boundary_check(self, n):
        # frame k starts once its block, which ends D samples before x(128k), is complete
        k = self.next_frame
        if n != 128 * k - self.delay_active:
            return
        enable = self.regs.pred_en
        mu = self.regs.mu
        delay = self.delay_active
        if not enable:
            self.delay_active = self.regs.delay_m1 + 1
        self.pending.append((k, enable, mu, delay))
        self.next_frame += 1

    def frame(self, k, enable, mu, delay):
        for name, value in self.frame_writes.pop(k, []):
            self.write(name, value)
        prediction = [0] * 128
        if enable:
            block = [self.sample(128 * k - 255 + j - delay) for j in range(256)]
            a = real_spectrum(block)
            y_bins = [scaled(cmul(a[b], self.coef[b]), 21) for b in range(129)]
            z = transform(merge(y_bins), inverse=True)
            prediction = []
            for m in range(64, 128):
                prediction.append(z[m][0])
                prediction.append(z[m][1])
        for name, value in self.update_writes.pop(k, []):
            self.write(name, value)
        errors = []
        total = 0
        saturated = False
        for i in range(128):
            difference = self.sample(128 * k + i) - prediction[i]
            e = sat(difference, 16)
            if e != difference:
                saturated = True
                self.clipped.append(128 * k + i)
            errors.append(e)
            total += e * e
        self.residuals.extend(errors)
        self.energies.append(min(total >> 5, (1 << 32) - 1))
        self.saturated.append(saturated)
        if enable:
            self.update(k, a, errors, mu)
        self.frames.append((k, enable, mu, delay))
        return errors

    def update(self, k, a, errors, mu):
        e_bins = real_spectrum([0] * 128 + errors)
        for b in range(129):
            gradient = cmul(conj(a[b]), e_bins[b])
            self.coef[b] = (sat(self.coef[b][0] + rnd(gradient[0], mu), 24),
                            sat(self.coef[b][1] + rnd(gradient[1], mu), 24))
