#!/usr/bin/env python3
"""Bit-exact reference model of the Maesteg-FRM datapath.

We model what the ports and the result store show: stimulus playback, the
24-bit wrapping average, the tone-table fields that firmware derives from a
bin, and the Goertzel recurrence with its final step. Everything is plain
integer arithmetic, and every state is checked against its 30-bit range.
"""

import math
import sys

SAMPLES = 1024
WORDS_PER_PERIOD = SAMPLES // 2
SUM_BITS = 24
STATE_BITS = 30
RESULT_BITS = 32
FIELD_MAX = (1 << 17) - 1
STATE_MAX = (1 << (STATE_BITS - 1)) - 1
STATE_MIN = -(1 << (STATE_BITS - 1))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


# Stream words

def split_sample(word):
    return wrap(word, 16), wrap(word >> 16, 16)


def join_sample(i, q):
    return unsigned(i, 16) | unsigned(q, 16) << 16


def join_word(even, odd):
    return unsigned(even, 32) | unsigned(odd, 32) << 32


def playback_word(stimulus, cycle):
    """tx_data in cycle `cycle` of a capture, counted from the first tx_valid."""
    n = (2 * cycle) % SAMPLES
    return join_word(stimulus[n], stimulus[n + 1])


# Averaging

def average(words, periods):
    """Accumulator set after capturing periods x 512 words (I and Q sums)."""
    if len(words) < periods * WORDS_PER_PERIOD:
        raise ValueError("not enough captured words")
    sum_i = [0] * SAMPLES
    sum_q = [0] * SAMPLES
    for index in range(periods * WORDS_PER_PERIOD):
        word = words[index]
        n = (2 * index) % SAMPLES
        for sample, half in ((n, word & 0xFFFFFFFF), (n + 1, word >> 32)):
            i, q = split_sample(half)
            sum_i[sample] = wrap(sum_i[sample] + i, SUM_BITS)
            sum_q[sample] = wrap(sum_q[sample] + q, SUM_BITS)
    return sum_i, sum_q


# Tone-table fields

def largest_shift(value):
    """Largest shift from 0 to 15 keeping round(value 2^shift) within 18 bits."""
    best = None
    for shift in range(16):
        if round_half_away(value * 2.0 ** shift) <= FIELD_MAX:
            best = shift
    return best


def tone_fields(bin_index):
    if not 1 <= bin_index <= 511:
        raise ValueError("bins 1 to 511 only")
    w = 2.0 * math.pi * bin_index / SAMPLES
    if bin_index <= 170:
        form = 1
    elif bin_index <= 341:
        form = 0
    else:
        form = 2

    # 2 - 2cos w and 2 + 2cos w lose every digit to cancellation near the
    # edges, so they are formed from the half-angle identities instead.
    if form == 0:
        coef = round_half_away(2.0 * math.cos(w) * 2.0 ** 16)
        coef_shift = 0
    else:
        if form == 1:
            distance = 4.0 * math.sin(w / 2.0) ** 2
        else:
            distance = 4.0 * math.cos(w / 2.0) ** 2
        coef_shift = largest_shift(distance * 2.0 ** 16)
        magnitude = round_half_away(distance * 2.0 ** (16 + coef_shift))
        coef = -magnitude if form == 1 else magnitude

    # At bin 256 even a shift of 0 gives 2^17, one above the field. We keep
    # the shift at 0 and clamp the term to 131,071.
    sine_shift = largest_shift(math.sin(w) * 2.0 ** 17)
    if sine_shift is None:
        sine_shift = 0
    sine = min(FIELD_MAX, round_half_away(math.sin(w) * 2.0 ** (17 + sine_shift)))

    in_shift = min(15, math.ceil(4.0 + math.log2(1.0 / math.sin(w))))
    return {"coef": coef, "sine": sine, "coef_shift": coef_shift,
            "sine_shift": sine_shift, "in_shift": in_shift, "form": form,
            "reserved": 0}


def pack_entry(fields):
    return (unsigned(fields["coef"], 18)
            | unsigned(fields["sine"], 18) << 18
            | fields["coef_shift"] << 36
            | fields["sine_shift"] << 40
            | fields["in_shift"] << 44
            | fields["form"] << 48
            | unsigned(fields.get("reserved", 0), 14) << 50)


def unpack_entry(entry):
    return {"coef": wrap(entry, 18),
            "sine": wrap(entry >> 18, 18),
            "coef_shift": entry >> 36 & 0xF,
            "sine_shift": entry >> 40 & 0xF,
            "in_shift": entry >> 44 & 0xF,
            "form": entry >> 48 & 0x3,
            "reserved": entry >> 50 & 0x3FFF}


def tone_entry(bin_index):
    return pack_entry(tone_fields(bin_index))


# Goertzel recurrence

class Rail:
    """Outcome of one recurrence: final-step terms and the state range seen."""

    def __init__(self, re, im, peak, overflow, states):
        self.re = re
        self.im = im
        self.peak = peak
        self.overflow = overflow
        self.states = states


def recurrence(sums, entry, keep_states=False):
    fields = unpack_entry(entry)
    coef = fields["coef"]
    in_shift = fields["in_shift"]
    product_shift = 16 + fields["coef_shift"]
    offset = {1: 2, 2: -2}.get(fields["form"], 0)

    older = 0
    old = 0
    peak = 0
    overflow = False
    states = [] if keep_states else None
    history = []
    for n in range(SAMPLES + 1):
        x = sums[n] >> in_shift if n < SAMPLES else 0
        product = (old * coef) >> product_shift
        total = x + offset * old - older + product
        if not STATE_MIN <= total <= STATE_MAX:
            overflow = True
        state = wrap(total, STATE_BITS)
        peak = max(peak, abs(total))
        if keep_states:
            states.append(state)
        if n >= SAMPLES - 2:
            history.append(state)
        older, old = old, state

    s1022, s1023, s1024 = history
    re = (s1024 - s1022) >> 1
    im = (s1023 * fields["sine"]) >> (17 + fields["sine_shift"])
    return Rail(re, im, peak, overflow, states)


def tone_result(sum_i, sum_q, entry):
    """Result words 0 to 3 of one tone (direct I, direct Q, image I, image Q)."""
    rail_i = recurrence(sum_i, entry)
    rail_q = recurrence(sum_q, entry)
    words = [rail_i.re - rail_q.im,
             rail_i.im + rail_q.re,
             rail_i.re + rail_q.im,
             rail_q.re - rail_i.im]
    words = [unsigned(word, RESULT_BITS) for word in words]
    peak = max(rail_i.peak, rail_q.peak)
    return words, peak, rail_i.overflow or rail_q.overflow


def analyse(sum_i, sum_q, entries, tones):
    """The result store's first 4 x tones words, with the largest state seen."""
    words = []
    peak = 0
    overflow = []
    for tone in range(tones):
        tone_words, tone_peak, tone_overflow = tone_result(sum_i, sum_q, entries[tone])
        words.extend(tone_words)
        peak = max(peak, tone_peak)
        if tone_overflow:
            overflow.append(tone)
    return words, peak, overflow


def check_states(sum_i, sum_q, entries, tones):
    """Raise if a recurrence leaves its 30-bit range."""
    _, peak, overflow = analyse(sum_i, sum_q, entries, tones)
    if overflow:
        raise OverflowError("state past 30 bits at tones %s" % overflow)
    return peak


def result_complex(words, tone):
    """Direct and image responses of a tone as complex numbers."""
    direct_i, direct_q, image_i, image_q = [wrap(word, RESULT_BITS)
                                            for word in words[4 * tone:4 * tone + 4]]
    return complex(direct_i, direct_q), complex(image_i, image_q)


# Self-test

def dft(sum_i, sum_q, bin_index):
    total = 0j
    for n in range(SAMPLES):
        angle = -2.0 * math.pi * bin_index * n / SAMPLES
        total += complex(sum_i[n], sum_q[n]) * complex(math.cos(angle), math.sin(angle))
    return total


def self_test():
    failures = []

    # Averaging wraps at 24 bits
    word = join_word(join_sample(0x7FFF, -0x8000), join_sample(1, -1))
    sum_i, sum_q = average([word] * (2 * WORDS_PER_PERIOD * 300), 600)
    if sum_i[0] != wrap(600 * 0x7FFF, 24) or sum_q[1] != -600:
        failures.append("averaging")

    # Field derivation examples of the plan
    if tone_fields(256)["in_shift"] != 4 or tone_fields(1)["in_shift"] != 12:
        failures.append("in_shift examples")

    # A full-scale tone matches a floating-point DFT
    for bin_index in (1, 8, 256, 511):
        w = 2.0 * math.pi * bin_index / SAMPLES
        amplitude = (1 << 23) - 1
        sum_i = [round_half_away(amplitude * math.cos(w * n + 0.3)) for n in range(SAMPLES)]
        sum_q = [round_half_away(amplitude * math.sin(w * n + 0.3)) for n in range(SAMPLES)]
        entry = tone_entry(bin_index)
        words, _, overflow = tone_result(sum_i, sum_q, entry)
        direct, _ = result_complex(words, 0)
        expected = dft(sum_i, sum_q, bin_index) / 2 ** unpack_entry(entry)["in_shift"]
        if overflow or abs(direct / expected - 1) > 0.01:
            failures.append("tone at bin %d" % bin_index)

    # The range check must catch a state that leaves 30 bits
    bad = pack_entry(dict(tone_fields(1), in_shift=0))
    sum_i = [(1 << 23) - 1 if math.cos(2 * math.pi * n / SAMPLES) > 0 else -(1 << 23)
             for n in range(SAMPLES)]
    try:
        check_states(sum_i, sum_i, [bad], 1)
        failures.append("overflow not caught")
    except OverflowError:
        pass

    return failures


if __name__ == "__main__":
    problems = self_test()
    for problem in problems:
        print("FAIL", problem)
    print("model self-test", "failed" if problems else "passed")
    sys.exit(1 if problems else 0)
