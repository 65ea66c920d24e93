"""Self-test of the reference model: python3 -m model.selftest [--wrong-input]."""

import sys

import numpy as np

from model import mps_model as m

# First chips of code number 0, worked out by hand from the recursions
# x(i+25) = x(i+3) + x(i) and y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i).
CODE0_I = [1] * 12
CODE0_Q = [0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 0]


def sequence_code(code_number, length):
    """The same code from the sequences x(i) and y(i) of the standard, not shift registers."""
    total = length + 25
    x = [(code_number >> k) & 1 for k in range(24)] + [1]
    y = [1] * 25
    while len(x) < total:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    c1 = [x[i] ^ y[i] for i in range(length)]
    c2 = [x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17] for i in range(length)]
    code_q = [c1[i] ^ c2[2 * (i // 2)] ^ (i % 2) for i in range(length)]
    return c1, code_q


def direct_sums(samples, code_i, code_q, hyp):
    """I and Q of one hypothesis by plain loops."""
    sums = []
    for antenna in range(2):
        acc_i = acc_q = 0
        for c in range(m.CODE_CHIPS):
            s_i, s_q = samples[c + hyp // 2, antenna, hyp % 2]
            k_i = -1 if code_i[c] else 1
            k_q = -1 if code_q[c] else 1
            acc_i += s_i * k_i + s_q * k_q
            acc_q += s_q * k_i - s_i * k_q
        sums.append((acc_i, acc_q))
    return sums


def main(wrong_input):
    failures = []

    def plain(value):
        return np.asarray(value).tolist()

    def check(name, got, expected):
        if plain(got) != plain(expected):
            failures.append(name)
            print("FAIL %s: got %s, expected %s" % (name, str(plain(got))[:100], str(plain(expected))[:100]))
        else:
            print("ok   %s" % name)

    # Code generator, hand-worked chips
    hand_code = 1 if wrong_input else 0
    code_i, code_q = m.long_code(hand_code)
    check("code %d chips 0-11, I" % hand_code, code_i[:12], CODE0_I)
    check("code %d chips 0-11, Q" % hand_code, code_q[:12], CODE0_Q)

    # Code generator against the sequence form
    for number in (0, 1, 0x5A5A5A, 0xFFFFFF, 0x123456):
        code_i, code_q = m.long_code(number)
        seq_i, seq_q = sequence_code(number, m.FRAME_CHIPS)
        check("code %06x, whole frame, I" % number, code_i, seq_i)
        check("code %06x, whole frame, Q" % number, code_q, seq_q)

    # Replay wraps with its own code number
    code_i, _ = m.long_code(0x123456)
    wrapped_i, _ = m.replay_code(0x123456, m.FRAME_CHIPS - 10, 20)
    check("replay wrap", wrapped_i, list(code_i[-10:]) + list(code_i[:10]))

    # Sample word and clamp
    word = m.pack_word([[[-128, 127], [1, -1]], [[-5, 6], [-128, 0]]])
    check("word layout", word, 0x008006FBFF017F80)
    samples = m.unpack_words([word] * m.SEGMENT_CHIPS)
    check("clamp", samples[0].reshape(-1), [-127, 127, 1, -1, -5, 6, -127, 0])

    # Full-scale matched chips give 65,024, rounded 508, 516,128 per slot
    code_i, code_q = m.replay_code(0x5A5A5A, 1000, m.SEGMENT_CHIPS)
    full = [m.pack_word([[[127 - 254 * int(ci), 127 - 254 * int(cq)]] * 2] * 2)
            for ci, cq in zip(code_i, code_q)]
    samples = m.unpack_words(full)
    sum_i, sum_q = m.correlate(samples, code_i[:256], code_q[:256])
    check("full-scale sum", [sum_i[0, 0], sum_q[0, 0]], [65024, 0])
    check("full-scale round", m.round_sum(np.array([65024, -65024, 63, 64, -64, -65])), [508, -508, 0, 1, 0, -1])
    power = m.slot_power(samples, code_i[:256], code_q[:256])
    check("full-scale power", power[0], 516128)
    check("saturation after 33 slots", m.accumulate(np.array([32 * 516128]), np.array([516128])), [m.PROFILE_MAX])

    # Vectorized correlation against plain loops
    rng = np.random.default_rng(5)
    raw = [int(v) for v in rng.integers(0, 1 << 63, m.SEGMENT_CHIPS, dtype=np.uint64)]
    samples = m.unpack_words(raw)
    code_i, code_q = m.replay_code(0xFFFFFF, 38300)
    sum_i, sum_q = m.correlate(samples, code_i, code_q)
    for hyp in (0, 1, 37, 254, 255):
        direct = direct_sums(samples, code_i, code_q, hyp)
        check("correlation, hypothesis %d" % hyp,
              [sum_i[hyp, 0], sum_q[hyp, 0], sum_i[hyp, 1], sum_q[hyp, 1]],
              [direct[0][0], direct[0][1], direct[1][0], direct[1][1]])

    # Search: ties, threshold, tail range, eight paths
    tail = np.zeros(256, np.int64)
    tail[128] = 0xFFFF
    tail[129] = 0x8000
    profile = np.zeros(256, np.int64)
    profile[[40, 41, 90]] = [1000, 1000, 600]
    check("tie to lowest delay", m.search(profile, tail, 0)[:3], [(40, 1000), (90, 600), (41, 500)])
    check("threshold equal is a path", len(m.search(profile, tail, 500)), 3)
    check("threshold above ends", len(m.search(profile, tail, 501)), 2)
    check("zero ends", len(m.search(np.zeros(256, np.int64), tail, 0)), 0)
    profile = np.arange(256, dtype=np.int64) * 1000
    check("eight paths", len(m.search(profile, tail, 0)), 8)
    far = np.zeros(256, np.int64)
    far[[0, 200]] = [5000, 4000]
    flat = np.full(256, 0x8000, np.int64)
    # Hypothesis 200 is 200 away from the peak at 0, outside the tail, so it keeps its value
    check("offset outside the tail", m.search(far, flat, 0)[1], (200, 4000))

    if failures:
        print("SELFTEST FAIL (%d)" % len(failures))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main("--wrong-input" in sys.argv[1:]))
