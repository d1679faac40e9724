# ---------------------------------------------------------------------------
# channel.py : read-channel stimulus for the model tests
# ---------------------------------------------------------------------------

import math

DEFAULT_TARGET = (16, 32, 32, 16, 0)
PRE_BITS = 4


def random_bits(rng, groups):
    return [rng.randint(0, 1) for _ in range(4 * groups + PRE_BITS)]


def ideal(bits, target, k):
    """Noise-free sample k in ADC codes; bits carry PRE_BITS of history."""
    return sum(h * (2 * bits[k + PRE_BITS - j] - 1) for j, h in enumerate(target))


def quantise(value):
    return max(-128, min(127, math.floor(value + 0.5)))


def pack_adc(samples):
    word = 0
    for i, x in enumerate(samples):
        word |= (x & 0xFF) << (8 * i)
    return word


def unpack_out(word):
    lanes = []
    for i in range(4):
        v = (word >> (10 * i)) & 0x3FF
        lanes.append(v - 1024 if v & 0x200 else v)
    return lanes


def group_bits(bits, n):
    """Decision pins of group n, sample i in bit i."""
    if n < 0:
        return 0
    return sum(bits[4 * n + i + PRE_BITS] << i for i in range(4))


def sine_wander(amplitude, period_samples, offset=0.0):
    return lambda k: offset + amplitude * math.sin(2 * math.pi * k / period_samples)


def adc_words(bits, groups, rng, target=DEFAULT_TARGET, alpha=0.0, wander=None, noise=0.0, bursts=()):
    """ADC words of a channel with asymmetry v + alpha*v^2/128, additive wander, noise and thermal asperities.

    bursts holds (first sample, length, height) triples, added after the nonlinearity.
    """
    extra = {}
    for first, length, height in bursts:
        for k in range(first, first + length):
            extra[k] = extra.get(k, 0.0) + height
    words = []
    for n in range(groups):
        samples = []
        for i in range(4):
            k = 4 * n + i
            v = ideal(bits, target, k)
            x = v + alpha * v * v / 128
            if wander is not None:
                x += wander(k)
            if noise:
                x += rng.gauss(0.0, noise)
            x += extra.get(k, 0.0)
            samples.append(quantise(x))
        words.append(pack_adc(samples))
    return words


def configure(model, reader_base, control=None, gains=None, target=None, level=None, latency=None):
    if latency is not None:
        assert model.reg_write(0x002, latency) is False
    if control is not None:
        assert model.reg_write(reader_base + 0x00, control) is False
    if gains is not None:
        kb_norm, kb_fast, kc, kt = gains
        assert model.reg_write(reader_base + 0x01, kb_norm | kb_fast << 4 | kc << 8 | kt << 12) is False
    if target is not None or level is not None:
        h = target if target is not None else DEFAULT_TARGET
        word = sum((h[k] & 0xFF) << (8 * k) for k in range(4))
        assert model.reg_write(reader_base + 0x02, word) is False
        assert model.reg_write(reader_base + 0x03, (h[4] & 0xFF) | (level or 0) << 8) is False
