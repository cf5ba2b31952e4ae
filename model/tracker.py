from model.lane import clamp

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def cordic_phase(x, y):
    """Phase of (x, y) in units of 1/1024 turn, -512 to 511."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    theta = (((z & 0xFFFF) + 32) >> 6) & 1023
    return theta - 1024 if theta >= 512 else theta


def clamp26(value):
    return clamp(value, -(1 << 25), (1 << 25) - 1)


def clamp16(value):
    return clamp(value, -(1 << 15), (1 << 15) - 1)


def measure(sums, shift, peak_min):
    """Peak lag, fraction and phase of one antenna's lag sums [(re, im), ...]."""
    lags = len(sums)
    half = lags // 2
    reduced = []
    powers = []
    for re, im in sums:
        pr = clamp(re >> shift, -32768, 32767)
        pi = clamp(im >> shift, -32768, 32767)
        reduced.append((pr, pi))
        powers.append(pr * pr + pi * pi)
    peak = 0
    for i in range(1, lags):
        if powers[i] > powers[peak]:
            peak = i
    valid = powers[peak] >= peak_min
    edge = peak == 0 or peak == lags - 1
    if edge:
        delta = 0
    else:
        num = powers[peak + 1] - powers[peak - 1]
        den = 2 * (2 * powers[peak] - powers[peak - 1] - powers[peak + 1])
        delta = (2048 * num + den) // (2 * den)
    error = (peak - half) * 1024 + delta
    theta = cordic_phase(*reduced[peak])
    return {
        "peak": peak,
        "power": powers[peak],
        "delta": delta,
        "m": error,
        "theta": theta,
        "valid": valid,
        "edge": edge,
    }


def update(state, error, theta, gains):
    """Kalman update of (xd, vd, xp, vp) from one measurement."""
    xd, vd, xp, vp = state
    alpha_d, beta_d, alpha_p, beta_p = gains
    delay_innovation = -error * 64
    phase_innovation = -theta * 64
    new_xd = clamp26(xd + vd + (alpha_d * delay_innovation + 128) // 256)
    new_vd = clamp26(vd + (beta_d * delay_innovation + 128) // 256)
    new_xp = (xp + vp + (alpha_p * phase_innovation + 128) // 256) & 0xFFFF
    new_vp = clamp16(vp + (beta_p * phase_innovation + 128) // 256)
    return new_xd, new_vd, new_xp, new_vp
