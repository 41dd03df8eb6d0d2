GAIN_RESET = 4


def full_scale(word):
    """Magnitude bits set among the four I and four Q values of a word."""
    return bin(word & 0x5555).count("1")


def gray(code):
    return code ^ (code >> 1)


def agc_gains(words, window, low, high, gain=GAIN_RESET):
    """Gain code after each window end, as (index of the closing word, code).

    words start at the first sample after reset or a capture restart, and gain
    is the code at that point. A capture stop holds the code, so after a
    restart gain is the code that the stop left.
    """
    if window % 4 or not 64 <= window <= 65532:
        raise ValueError("window must be a multiple of 4 from 64 to 65532")
    per_window = window // 4
    steps = []
    count = 0
    for index, word in enumerate(words):
        count += full_scale(word)
        if (index + 1) % per_window == 0:
            if count > high:
                gain = max(gain - 1, 0)
            elif count < low:
                gain = min(gain + 1, 7)
            steps.append((index, gain))
            count = 0
    return steps
