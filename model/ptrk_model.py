"""Bit-exact transaction-level model of the PTRK phase and timing tracker."""

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5)

HEADER_LENGTH = 64
BLOCK_SPACING = 512
BLOCK_LENGTH = 32
HEADER_APPLY = 192
MIN_BURST_WORDS = 256
GUARD_CYCLES = 96
BUFFER_DEPTH = 512
HISTORY_SAMPLES = 6

# symbols the output stage reads ahead into its skid buffer while the decoder shows stop
SKID_PREFETCH = 0

FLAG_FIRST = 0x01
FLAG_PILOT = 0x02
FLAG_RESIDUAL = 0x04
FLAG_UNREFINED = 0x08
FLAG_DROPPED = 0x10
FLAG_TAIL = 0x20
FLAG_LOCKED = 0x40
FLAG_ACQUISITION = 0x80

REGISTERS = {
    0x010: ("CARRIER_Q_PHASE", 16, 0x0100),
    0x014: ("CARRIER_Q_RATE", 16, 0x0100),
    0x018: ("CARRIER_R", 16, 0x0100),
    0x01C: ("TIMING_Q_PHASE", 16, 0x0100),
    0x020: ("TIMING_Q_RATE", 16, 0x0100),
    0x024: ("TIMING_R", 16, 0x0100),
    0x028: ("CARRIER_P11_ACQ", 14, 0x3FFF),
    0x02C: ("CARRIER_P22_ACQ", 14, 0x3FFF),
    0x030: ("TIMING_P11_ACQ", 14, 0x3FFF),
    0x034: ("TIMING_P22_ACQ", 14, 0x3FFF),
    0x038: ("LOCK_LEVEL", 16, 0x1000),
    0x03C: ("TIMING_GAIN", 16, 0x1000),
}
BEAM_ENABLE_BASE = 0x080

# running covariance entries and the rate gain K2
P11_BITS = 22
P12_BITS = 22
P22_BITS = 14
GAIN_RATE_BITS = 30

STATUS_NAMES = ("PROTOCOL_ERRORS", "IGNORED_STROBES", "DROPPED_SYMBOLS", "DROPPED_TAILS", "BURSTS")

# base has neither late change, eco1 the dark-time reset, eco12 also the context-late flag
VARIANTS = ("base", "eco1", "eco12")
DARK_RESET_WORDS = 1 << 20


# number formats

def wrap(value, bits):
    """keep the low bits of value"""
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    """read the low bits of value as two's complement"""
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits, signed=True):
    """sat_n: limit value to an n-bit field"""
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return min(max(value, low), high)


# pilot format

def pilot_signs(count):
    """(pI, pQ) of the first count pilot symbols of a burst"""
    register = 0x7FFF
    signs = []
    for _ in range(count):
        bits = []
        for _ in range(2):
            new = ((register >> 14) ^ (register >> 13)) & 1
            register = ((register << 1) | new) & 0x7FFF
            bits.append(new)
        signs.append((1 - 2 * bits[0], 1 - 2 * bits[1]))
    return signs


def pilot_block(index):
    """pilot block of a symbol index (0 is the header), or None for data"""
    if index < HEADER_LENGTH:
        return 0
    if index >= BLOCK_SPACING and index % BLOCK_SPACING < BLOCK_LENGTH:
        return index // BLOCK_SPACING
    return None


def block_last(block):
    """index of a block's last symbol"""
    return HEADER_LENGTH - 1 if block == 0 else BLOCK_SPACING * block + BLOCK_LENGTH - 1


def apply_index(block):
    """symbol index at which a block's correction takes effect"""
    return HEADER_APPLY if block == 0 else BLOCK_SPACING * block + 176


# interpolator

def timing_step(psi, rate, correction=0):
    """symbol offsets of one word (units 2^-32 word) and the next psi

    correction is the phase correction c due at this word. It enters the
    word's sum, so an offset can be negative or exceed one word.
    """
    phase = psi + correction
    total = phase + (1 << 32) + rate
    if total < (1 << 32):
        return [], total
    if total < (1 << 33):
        return [(1 << 32) - phase], total - (1 << 32)
    return [(1 << 32) - phase, (1 << 33) - phase], total - (1 << 33)


def select_taps(window, offset):
    """taps x_m1..x_2 and mu for a symbol at offset of the current word

    window holds x[2n-6] to x[2n+1], the three words before word n and word n.
    """
    position = 2 * offset
    base = position >> 32
    if not -1 <= base <= 2:
        raise ValueError("offset %d outside the interpolator's reach" % offset)
    mu = (position >> 16) & 0xFFFF
    return window[base + 2:base + 6], mu


def farrow(taps, mu):
    """cubic Lagrange interpolation of one component"""
    x_m1, x_0, x_1, x_2 = taps
    c1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    c2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    mu6 = (mu * 10923) >> 16
    t3 = (c3 * mu) >> 16
    t2 = ((t3 + c2) * mu) >> 16
    t1 = ((t2 + c1) * mu6) >> 16
    return sat(x_0 + t1, 12)


# rotation and arctangent

def rotate(x, y, angle):
    """turn (x, y) counter-clockwise by angle (units 2^-16 cycle), twelve iterations"""
    quadrant = ((angle + (1 << 13)) >> 14) & 3
    # the remainder is taken as a signed 16-bit value, so angles just below a full cycle stay small
    z = to_signed(angle - quadrant * (1 << 14), 16) * 4
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    big_x, big_y = x * 8, y * 8
    for i in range(12):
        if z >= 0:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - CORDIC_ANGLES[i]
        else:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + CORDIC_ANGLES[i]
    out_x = sat((big_x * 19898 + (1 << 17)) >> 18, 12)
    out_y = sat((big_y * 19898 + (1 << 17)) >> 18, 12)
    return out_x, out_y


def vector(c_i, c_q, d_i=0, d_q=0):
    """angle (units 2^-16 cycle, signed) and magnitude of (c_i, c_q), and the real
    part of (d_i, d_q) turned by the same decisions, both times K"""
    x, y, u, v, z = c_i, c_q, d_i, d_q, 0
    if x < 0:
        x, y, u, v, z = -x, -y, -u, -v, 1 << 17
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
            u, v = u + (v >> i), v - (u >> i)
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
            u, v = u - (v >> i), v + (u >> i)
    return to_signed((z + 2) >> 2, 16), x, u


# pilot correlator

def correlate(symbols, signs):
    """C_I, C_Q and the complex Mueller and Mueller sums D_I, D_Q of one pilot block"""
    c_i = 0
    c_q = 0
    d_i = 0
    d_q = 0
    for k, ((z_i, z_q), (p_i, p_q)) in enumerate(zip(symbols, signs)):
        c_i += p_i * z_i + p_q * z_q
        c_q += p_i * z_q - p_q * z_i
        if k > 0:
            (y_i, y_q), (r_i, r_q) = symbols[k - 1], signs[k - 1]
            d_i += (p_i * y_i + p_q * y_q) - (r_i * z_i + r_q * z_q)
            d_q += (p_i * y_q - p_q * y_i) - (r_i * z_q - r_q * z_i)
    return c_i, c_q, d_i, d_q


# update engine

def recip(value):
    """floor(2^32 / x), limited to 32 bits"""
    return min((1 << 32) // max(value, 1), (1 << 32) - 1)


def timing_error(ted, magnitude, gain):
    """timing loop measurement eps_t from D and M"""
    ratio = (ted * recip(magnitude)) >> 16
    return sat((ratio * gain) >> 12, 16)


def kalman_update(covariance, error, noise):
    """measurement update of one loop: new covariance, d_apply, d_rate"""
    p11, p12, p22 = covariance
    inverse = recip(sat(p11 + noise, P11_BITS, False))
    gain_phase = min((p11 * inverse) >> 16, 65535)
    gain_rate = sat((p12 * inverse) >> 16, GAIN_RATE_BITS)
    d_phase = gain_phase * error
    d_rate = (gain_rate * error) >> 10
    d_apply = d_phase + 160 * d_rate
    updated = (
        sat(p11 - ((gain_phase * p11) >> 16), P11_BITS, False),
        sat(p12 - ((gain_phase * p12) >> 16), P12_BITS),
        sat(p22 - ((gain_rate * p12) >> 16), P22_BITS, False),
    )
    return updated, d_apply, d_rate


def covariance_predict(covariance, count, q_phase, q_rate):
    """covariance of one loop predicted over count words"""
    p11, p12, p22 = covariance
    n = min(count, 65535)
    p11_sum = p11 + ((2 * n * p12) >> 10) + ((n * n * p22) >> 20) + ((n * q_phase) >> 12)
    p12_next = sat(p12 + ((n * p22) >> 10), P12_BITS)

    # a saturated entry 11 drops the correlation, so that it cannot inflate the rate gain
    if p11_sum >= 1 << P11_BITS:
        p12_next = 0
    return (
        sat(p11_sum, P11_BITS, False),
        p12_next,
        sat(p22 + ((n * q_rate) >> 16), P22_BITS, False),
    )


def encode_entry(value, signed):
    """14-bit stored form of a running entry 11 or 12: exponent in bits 13:10, mantissa below"""
    low, high = (-512, 511) if signed else (0, 1023)
    exponent = 0
    while not low <= value >> exponent <= high:
        exponent += 1
    return (exponent << 10) | wrap(value >> exponent, 10)


def decode_entry(field, signed):
    """running entry 11 or 12 of a 14-bit stored field"""
    exponent = field >> 10
    mantissa = to_signed(field, 10) if signed else wrap(field, 10)
    bits = P12_BITS if signed else P11_BITS
    value = wrap(mantissa << exponent, bits)
    return to_signed(value, bits) if signed else value


def stored_covariance(covariance):
    """covariance as it comes back from the state word"""
    p11, p12, p22 = covariance
    return decode_entry(encode_entry(p11, False), False), decode_entry(encode_entry(p12, True), True), p22


# numerically controlled oscillators

def carrier_correct(theta, freq, d_apply, d_rate):
    """carrier accumulator and frequency after a correction"""
    theta = wrap(theta + (d_apply >> 8), 24)
    freq = sat(freq + sat(d_rate >> 8, 20), 20)
    return theta, freq


def timing_correct(psi, rate, d_apply, d_rate):
    """timing phase and rate of a stored state after a correction that no word took"""
    psi = wrap(psi + sat(d_apply, 32), 32)
    rate = sat(rate + sat(d_rate, 20), 20)
    return psi, rate


def residual_angle(header_phase, header_freq, index):
    """rotation of a predicted symbol at readout (units 2^-16 cycle)"""
    rho = wrap(header_phase + (index - HEADER_APPLY) * header_freq, 24)
    return wrap(-(rho >> 8), 16)


# context engine

def extend_time(bst_time, previous_time, wraps):
    """extended 32-bit strobe time and the new wrap count"""
    if bst_time < previous_time:
        wraps = wrap(wraps + 1, 8)
    return (wraps << 24) | bst_time, wraps


def elapsed_time(strobe_time, last_time, expired):
    """dark time E in words, saturated"""
    elapsed = wrap(strobe_time - last_time - 1, 32)
    if expired or elapsed >= (1 << 31):
        return (1 << 31) - 1
    return elapsed


def acquisition_state(config):
    """start values of a beam without a valid state"""
    return {
        "theta": 0, "freq": 0, "psi": 0, "rate": 0,
        "carrier_cov": (config["CARRIER_P11_ACQ"], 0, config["CARRIER_P22_ACQ"]),
        "timing_cov": (config["TIMING_P11_ACQ"], 0, config["TIMING_P22_ACQ"]),
        "acq": True,
    }


def restore_predict(state, elapsed, config, variant="base"):
    """start values of a burst predicted from a stored state over elapsed words"""
    freq_word = state["freq"]
    rate = state["rate"]
    if variant != "base" and elapsed > DARK_RESET_WORDS:
        acquisition = acquisition_state(config)
        carrier_cov, timing_cov = acquisition["carrier_cov"], acquisition["timing_cov"]
    else:
        carrier_cov = covariance_predict(state["carrier_cov"], elapsed,
                                         config["CARRIER_Q_PHASE"], config["CARRIER_Q_RATE"])
        timing_cov = covariance_predict(state["timing_cov"], elapsed,
                                        config["TIMING_Q_PHASE"], config["TIMING_Q_RATE"])
    return {
        "theta": wrap((state["phase"] << 8) + freq_word * elapsed, 24),
        "freq": sat(freq_word - ((freq_word * rate) >> 32), 20),
        "psi": wrap((state["timing_phase"] << 16) + rate * elapsed, 32),
        "rate": rate,
        "carrier_cov": carrier_cov,
        "timing_cov": timing_cov,
        "acq": False,
    }


def capture_state(live, last_time, refined):
    """stored state of a burst from its final live values, pending corrections applied"""
    theta, freq = live["theta"], live["freq"]
    psi, rate = live["psi"], live["rate"]
    if live["carrier_pending"] is not None:
        theta, freq = carrier_correct(theta, freq, *live["carrier_pending"][1:])
    if live["timing_pending"] is not None:
        psi, rate = timing_correct(psi, rate, *live["timing_pending"][1:])
    return {
        "phase": theta >> 8,
        "freq": sat(freq + ((freq * rate) >> 32), 20),
        "timing_phase": psi >> 16,
        "rate": rate,
        "carrier_cov": stored_covariance(live["carrier_cov"]),
        "timing_cov": stored_covariance(live["timing_cov"]),
        "expired": False,
        "refined": refined,
        "time": last_time,
    }


STATE_FIELDS = (
    ("phase", 0, 16, False),
    ("freq", 16, 20, True),
    ("timing_phase", 36, 16, False),
    ("rate", 52, 20, True),
    ("p11", 72, 14, False),
    ("p12", 86, 14, False),
    ("p22", 100, 14, False),
    ("t11", 114, 14, False),
    ("t12", 128, 14, False),
    ("t22", 142, 14, False),
    ("expired", 156, 1, False),
    ("refined", 157, 1, False),
    ("time", 160, 32, False),
)


def pack_state(state):
    """192-bit state word of a state"""
    fields = dict(state)
    for names, covariance in ((("p11", "p12", "p22"), state["carrier_cov"]), (("t11", "t12", "t22"), state["timing_cov"])):
        fields[names[0]] = encode_entry(covariance[0], False)
        fields[names[1]] = encode_entry(covariance[1], True)
        fields[names[2]] = covariance[2]
    word = 0
    for name, low, bits, _ in STATE_FIELDS:
        word |= wrap(int(fields[name]), bits) << low
    return word


def unpack_state(word):
    """state of a 192-bit state word"""
    fields = {}
    for name, low, bits, signed in STATE_FIELDS:
        value = wrap(word >> low, bits)
        fields[name] = to_signed(value, bits) if signed else value
    fields["expired"] = bool(fields["expired"])
    fields["refined"] = bool(fields["refined"])
    for name, names in (("carrier_cov", ("p11", "p12", "p22")), ("timing_cov", ("t11", "t12", "t22"))):
        p11, p12, p22 = (fields.pop(field) for field in names)
        fields[name] = (decode_entry(p11, False), decode_entry(p12, True), p22)
    return fields


# burst datapath

def unpack_word(data):
    """(I, Q) of the earlier and the later sample of a 48-bit word"""
    return ((to_signed(data, 12), to_signed(data >> 12, 12)),
            (to_signed(data >> 24, 12), to_signed(data >> 36, 12)))


def run_burst(words, history, start, config, changes=()):
    """interpolate, derotate and track one burst

    words are the 48-bit sample words of the burst, history the samples
    (I and Q lists of six) of the three words before it. changes holds
    (block, name, value) register values that take effect from the first
    update of that block or a later one. Returns the burst record: derotated
    symbols with tags, pilot block results, header residual, final live state
    and the new history.
    """
    config = dict(config)
    theta, freq = start["theta"], start["freq"]
    psi, rate = start["psi"], start["rate"]
    carrier_cov, timing_cov = start["carrier_cov"], start["timing_cov"]
    history_i, history_q = list(history[0]), list(history[1])

    symbols = []
    blocks = []
    corrections = []
    carrier_pending = None
    timing_pending = None
    timing_due = False
    header = {"lock": False, "phase": 0, "freq": 0, "known": False}
    refined = False
    signs = pilot_signs(HEADER_LENGTH + BLOCK_LENGTH * (2 * len(words) // BLOCK_SPACING + 1))
    block_symbols = []

    for number, data in enumerate(words):
        (i0, q0), (i1, q1) = unpack_word(data)
        window_i = history_i + [i0, i1]
        window_q = history_q + [q0, q1]

        # timing correction, due at the word after the one that gave symbol A-1
        correction = 0
        if timing_due:
            correction = sat(timing_pending[1], 32)
            rate = sat(rate + sat(timing_pending[2], 20), 20)
            timing_pending = None
            timing_due = False
        offsets, psi_next = timing_step(psi, rate, correction)
        if correction:
            uncorrected = len(timing_step(psi, rate)[0])
            corrections.append({"word": number, "phase": correction, "rate": rate,
                                "symbols": len(offsets), "uncorrected": uncorrected})
        produced = []

        for offset in offsets:
            index = len(symbols)
            taps_i, mu = select_taps(window_i, offset)
            taps_q, _ = select_taps(window_q, offset)
            sym_i = farrow(taps_i, mu)
            sym_q = farrow(taps_q, mu)

            # carrier nco and derotation
            if carrier_pending is not None and carrier_pending[0] == index:
                theta, freq = carrier_correct(theta, freq, *carrier_pending[1:])
                carrier_pending = None
            angle = wrap(-(theta >> 8), 16)
            out_i, out_q = rotate(sym_i, sym_q, angle)
            theta = wrap(theta + freq, 24)

            block = pilot_block(index)
            symbols.append({
                "index": index, "i": out_i, "q": out_q, "pilot": block is not None,
                "interp": (sym_i, sym_q), "angle": angle, "word": number, "offset": offset,
            })
            produced.append(index)

            # pilot correlation and update
            if block is None:
                continue
            block_symbols.append((out_i, out_q))
            if index != block_last(block):
                continue
            first_sign = 0 if block == 0 else HEADER_LENGTH + BLOCK_LENGTH * (block - 1)
            block_signs = signs[first_sign:first_sign + len(block_symbols)]
            c_i, c_q, d_i, d_q = correlate(block_symbols, block_signs)
            block_symbols = []
            eps, magnitude, ted = vector(c_i, c_q, d_i, d_q)
            record = {"block": block, "c_i": c_i, "c_q": c_q, "d_i": d_i, "d_q": d_q, "ted": ted,
                      "eps": eps, "mag": magnitude, "lock": magnitude >= config["LOCK_LEVEL"]}
            if record["lock"]:
                for first_block, name, value in changes:
                    if first_block <= block:
                        config[name] = value
                eps_t = timing_error(ted, magnitude, config["TIMING_GAIN"])
                carrier_cov, c_apply, c_rate = kalman_update(carrier_cov, eps, config["CARRIER_R"])
                timing_cov, t_apply, t_rate = kalman_update(timing_cov, eps_t, config["TIMING_R"])
                target = apply_index(block)
                carrier_pending = (target, c_apply, c_rate)
                timing_pending = (target, t_apply, t_rate)
                refined = True
                record.update(eps_t=eps_t, carrier=(c_apply, c_rate), timing=(t_apply, t_rate),
                              apply=target)
                if block == 0:
                    header.update(lock=True, phase=wrap(c_apply >> 8, 24), freq=sat(c_rate >> 8, 20))
            if block == 0:
                header["known"] = True
            carrier_cov = covariance_predict(carrier_cov, BLOCK_SPACING,
                                             config["CARRIER_Q_PHASE"], config["CARRIER_Q_RATE"])
            timing_cov = covariance_predict(timing_cov, BLOCK_SPACING,
                                            config["TIMING_Q_PHASE"], config["TIMING_Q_RATE"])
            record["carrier_cov"] = carrier_cov
            record["timing_cov"] = timing_cov
            blocks.append(record)

        psi = psi_next
        if timing_pending is not None and timing_pending[0] - 1 in produced:
            timing_due = True
        history_i = window_i[2:]
        history_q = window_q[2:]

    return {
        "symbols": symbols,
        "blocks": blocks,
        "corrections": corrections,
        "header": header,
        "refined": refined,
        "live": {"theta": theta, "freq": freq, "psi": psi, "rate": rate,
                 "carrier_cov": carrier_cov, "timing_cov": timing_cov,
                 "carrier_pending": carrier_pending, "timing_pending": timing_pending},
        "history": (history_i, history_q),
    }


# burst buffers and output

def readout_unrefined(burst):
    """whether a burst is read out before its header correction

    A burst of more than 192 symbols is ready by its refined symbol 192.
    One that ends before its header block is complete is read out
    unrefined. One that a strobe, accepted or ignored, ends after the
    guard has its header correction by then. Otherwise the outcome depends
    on the cycle in which the header update finishes, which the model does
    not know.
    """
    count = len(burst["symbols"])
    if count > HEADER_APPLY:
        return False
    if not burst["header"]["known"]:
        return True
    if burst["guard"] is not None and burst["guard"] >= GUARD_CYCLES:
        return False
    raise ValueError("burst of %d symbols: readout depends on the header update latency" % count)


def output_symbols(burst):
    """symbols of a burst with residual rotation and flags, as they leave the buffer"""
    unrefined = readout_unrefined(burst)
    header = burst["header"]
    common = FLAG_ACQUISITION if burst["acq"] else 0
    if unrefined:
        common |= FLAG_UNREFINED
    elif header["lock"]:
        common |= FLAG_LOCKED
    out = []
    for symbol in burst["symbols"]:
        index = symbol["index"]
        flags = common
        if index == 0:
            flags |= FLAG_FIRST
        if symbol["pilot"]:
            flags |= FLAG_PILOT
        sym_i, sym_q = symbol["i"], symbol["q"]
        if index < HEADER_APPLY and not unrefined:
            flags |= FLAG_RESIDUAL
            sym_i, sym_q = rotate(sym_i, sym_q, residual_angle(header["phase"], header["freq"], index))
        out.append([flags, sym_i, sym_q])
    return out


def buffer_readout(bursts, mode):
    """symbols in decoder order and the drop counters

    In modes 0 and 2 nothing is dropped. In mode 1 no symbol leaves a
    buffer until the stimulus has ended, except the first SKID_PREFETCH
    symbols of the first burst, so each buffer keeps its first 512 symbols
    and the tail rule applies to every burst before last. The drop flag goes
    to the next symbol written to either buffer.
    """
    counters = {"DROPPED_SYMBOLS": 0, "DROPPED_TAILS": 0}
    if mode != 1:
        return [entry for burst in bursts for entry in output_symbols(burst)], counters

    slots = [None, None]
    kept = []
    delivered = []
    dropped = False
    for number, burst in enumerate(bursts):
        slot = number % 2
        tail = slots[slot] is not None and len(kept[slots[slot]]) > 0
        if tail:
            counters["DROPPED_TAILS"] += 1
            kept[slots[slot]] = []
        symbols = output_symbols(burst)
        ahead = SKID_PREFETCH if number == 0 else 0
        if ahead >= len(symbols):
            raise ValueError("first burst of %d symbols is shorter than the read-ahead" % len(symbols))
        delivered.append(symbols[:ahead])
        entries = []
        for entry in symbols[ahead:]:
            if len(entries) == BUFFER_DEPTH:
                counters["DROPPED_SYMBOLS"] += 1
                dropped = True
                continue
            if dropped:
                entry[0] |= FLAG_DROPPED
                dropped = False
            if not entries and tail:
                entry[0] |= FLAG_TAIL
            entries.append(entry)
        kept.append(entries)
        slots[slot] = number
    output = []
    for ahead, entries in zip(delivered, kept):
        output += ahead + entries
    return output, counters


# whole block

class PtrkModel:
    """the block from its configuration and a cycle-by-cycle stimulus"""

    def __init__(self, writes=(), variant="base"):
        if variant not in VARIANTS:
            raise ValueError("unknown variant %s" % variant)
        self.variant = variant
        self.config = {name: reset for name, _, reset in REGISTERS.values()}
        self.enables = [False] * 256
        self.valid = [False] * 256
        self.memory = [0] * 256
        self.live = None
        for address, data in writes:
            self.write_register(address, data)

    def write_register(self, address, data):
        """configuration write as it reaches the core"""
        if address in REGISTERS:
            name, bits, _ = REGISTERS[address]
            self.config[name] = wrap(data, bits)
        elif BEAM_ENABLE_BASE <= address < BEAM_ENABLE_BASE + 32 and address % 4 == 0:
            group = (address - BEAM_ENABLE_BASE) // 4
            for bit in range(32):
                beam = 32 * group + bit
                enabled = bool((data >> bit) & 1)
                self.enables[beam] = enabled
                if not enabled:
                    self.valid[beam] = False
                    if self.live is not None and self.live["beam"] == beam:
                        self.live["disabled"] = True

    def run(self, stim, mode=0, midwrites=(), deferred=None):
        """process stim lines (82-bit integers); returns the result record

        deferred maps the (cycle, address) of a CARRIER_R or TIMING_R write
        to the update (burst, block) from which its value is used. Until then
        the updates keep the value from before the write.
        """
        counters = {name: 0 for name in STATUS_NAMES}
        pending_writes = sorted(midwrites, key=lambda item: item[0])
        deferred = dict(deferred or {})
        held = []
        history = ([0] * HISTORY_SAMPLES, [0] * HISTORY_SAMPLES)
        previous_time = 0
        wraps = 0
        self.live = None
        bursts = []
        log = []

        def count(name, amount=1):
            counters[name] = min(counters[name] + amount, 0xFFFF)

        def finish(burst, ending_cycle):
            nonlocal history
            number = len(bursts)
            changes = [change[1:] for change in held if change[0] == number]
            result = run_burst(burst["words"], history, burst["start"], self.config, changes)
            for _, name, value in changes:
                self.config[name] = value
            history = result["history"]
            burst.update(result)
            burst["last_time"] = wrap(burst["time"] + len(burst["words"]) - 1, 32)
            burst["guard"] = None if ending_cycle is None else ending_cycle - burst["last_cycle"] - 1
            bursts.append(burst)

        for cycle, line in enumerate(stim):
            while pending_writes and pending_writes[0][0] <= cycle:
                when, address, data = pending_writes.pop(0)
                if (when, address) in deferred:
                    name, bits, _ = REGISTERS[address]
                    if name not in ("CARRIER_R", "TIMING_R"):
                        raise ValueError("only an R write can be deferred to an update")
                    burst_number, block = deferred.pop((when, address))
                    if burst_number < len(bursts):
                        raise ValueError("write at cycle %d deferred to burst %d, which has ended"
                                         % (when, burst_number))
                    held.append((burst_number, block, name, wrap(data, bits)))
                else:
                    self.write_register(address, data)

            valid = (line >> 48) & 1
            if not valid:
                continue
            data = wrap(line, 48)
            strobe = (line >> 49) & 1
            live = self.live
            if not strobe:
                if live is not None:
                    live["words"].append(data)
                    live["last_cycle"] = cycle
                continue

            beam = (line >> 50) & 0xFF
            strobe_time, wraps = extend_time((line >> 58) & 0xFFFFFF, previous_time, wraps)
            previous_time = (line >> 58) & 0xFFFFFF

            # end of the running burst
            outgoing = None
            if live is not None:
                short = len(live["words"]) < MIN_BURST_WORDS
                early = cycle - live["last_cycle"] - 1 < GUARD_CYCLES
                live["protocol_error"] = short or early
                finish(live, cycle)
                if live["protocol_error"]:
                    count("PROTOCOL_ERRORS")
                elif not live["disabled"]:
                    state = capture_state(live["live"], live["last_time"], live["refined"])
                    live["written"] = state
                    self.memory[live["beam"]] = pack_state(state)
                    self.valid[live["beam"]] = True
                    outgoing = state
                self.live = None

            # acceptance and restore
            if self.enables[beam]:
                count("BURSTS")
                if outgoing is not None and live["beam"] == beam:
                    stored, source = outgoing, "outgoing"
                elif self.valid[beam]:
                    stored, source = unpack_state(self.memory[beam]), "memory"
                else:
                    stored, source = None, "acquisition"
                if stored is None:
                    elapsed = None
                    start = acquisition_state(self.config)
                else:
                    elapsed = elapsed_time(strobe_time, stored["time"], stored["expired"])
                    start = restore_predict(stored, elapsed, self.config, self.variant)
                self.live = {"beam": beam, "time": strobe_time, "cycle": cycle, "last_cycle": cycle,
                             "words": [data], "start": start, "acq": start["acq"], "stored": stored,
                             "elapsed": elapsed, "source": source, "protocol_error": False,
                             "disabled": False, "written": None}
            else:
                count("IGNORED_STROBES")
                log.append({"cycle": cycle, "beam": beam, "time": strobe_time, "ignored": True})

            # expiry scan against the latest strobe, valid or not
            # It follows this strobe's write-back, so a state written back here is never
            # marked, as the scan drops a flag write that meets a write-back of its beam.
            for other in range(256):
                word = self.memory[other]
                age = wrap(strobe_time - (word >> 160), 32)
                if age >= (1 << 31):
                    self.memory[other] = word | (1 << 156)

        if deferred:
            raise ValueError("deferred writes %s are not in the stimulus" % sorted(deferred))
        states = {beam: unpack_state(self.memory[beam]) for beam in range(256) if self.valid[beam]}
        live = self.live
        if live is not None:
            finish(live, None)
            if not live["disabled"]:
                states[live["beam"]] = capture_state(live["live"], live["last_time"], live["refined"])
            self.live = None

        output, drops = buffer_readout(bursts, mode)
        for name, value in drops.items():
            count(name, value)

        # bursts read out before their header correction was known set CONTEXT_LATE
        late = [number for number, burst in enumerate(bursts) if readout_unrefined(burst)]
        if self.variant != "eco12":
            late = []
        return {"output": output, "counters": counters, "bursts": bursts, "ignored": log, "late": late,
                "cycles": len(stim), "states": states, "config": dict(self.config)}


def output_word(entry):
    """32-bit decoder word {dec_flags, dec_sym}"""
    flags, sym_i, sym_q = entry
    return (flags << 24) | (wrap(sym_q, 12) << 12) | wrap(sym_i, 12)
