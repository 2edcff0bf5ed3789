import math

# FORMATS

SAMPLE_BITS = 12
TABLE_SEGMENTS = 128
SLOTS = 8
LANES = 4
RECORD_SAMPLES = 512
GAIN_ONE = 16384


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_half_up(value):
    return int(math.floor(value + 0.5))


def table_half(word, half):
    """Split a 64-bit table word into (base, slope) of one half."""
    bits = (word >> (32 * half)) & 0xFFFFFFFF
    return wrap(bits & 0xFFFF, 16), wrap(bits >> 16, 16)


# CORRECTION

def inl_term(x, table, half):
    code = x + 2048
    segment = code >> 5
    fraction = code & 31
    base, slope = table_half(table[segment], half)
    return base + ((slope * fraction) >> 5)


def correct(x, offset, gain, table=None, half=0, inl_enable=False):
    """One slot: y = sat16(((16x - offset) * gain) >>> 14 + inl(x)).

    offset is signed 16 bit, gain unsigned 16 bit, table a list of 128 64-bit words.
    Python's >> on negative integers is the arithmetic (floor) shift the hardware uses.
    """
    x = wrap(x, SAMPLE_BITS)
    offset = wrap(offset, 16)
    gain &= 0xFFFF
    product = ((16 * x - offset) * gain) >> 14
    inl = inl_term(x, table, half) if inl_enable else 0
    return saturate(product + inl, 16)


# SWAPS

class CoefficientBank:
    """Shadow and active coefficient sets with the swap rules of the register map.

    A coefficient swap request waits for the next output frame boundary, and every request that
    meets before it merges into one commit that copies the shadow set as it is at the boundary.
    From the request until the commit, the shadow set is locked: a host write fails and changes
    nothing, an estimator write is dropped whole and requests nothing, and calibration results
    wait and are written once the commit is done. The table half select is separate: it flips
    only on a host table swap, after the write queue has drained, at a frame boundary.

    events holds the EVENTS bits that the shadow writes set, bit 10 + N for a clipped trim
    written into lane N.
    """

    def __init__(self):
        self.shadow = {"offset": [0] * LANES, "gain": [GAIN_ONE] * LANES, "trim": [0] * LANES}
        self.active = {key: list(value) for key, value in self.shadow.items()}
        self.table_half = 0
        self.coef_pending = False
        self.table_pending = False
        self.table_queue = 0
        self.calibration_queue = []
        self.events = 0

    def write_edge(self, host=None, steps=None, calibration=None, events_clear=0):
        """Shadow writes that land on one core edge; returns the w_err of the host write.

        host is (field, lane, value), steps the estimator's (offset, gain, trim) step of every
        lane at a block end, and calibration the four lanes' results. Each lane takes one source,
        host over calibration over estimator, and while the set is locked the host write fails,
        the block end is dropped and the calibration waits. A W1C clear of EVENTS on the same edge
        leaves a bit that the edge sets.
        """
        if calibration is not None:
            self.calibration_queue.append(calibration)
        error = 0
        host_lane = None
        if host is not None:
            if self.coef_pending:
                error = 1
            else:
                host_lane = host[1]
        clipped = 0
        request = False
        if not self.coef_pending and self.calibration_queue:
            results = self.calibration_queue.pop(0)
            for lane, result in enumerate(results):
                if lane == host_lane:
                    continue
                self.shadow["offset"][lane] = result["offset"]
                self.shadow["gain"][lane] = result["gain"]
                self.shadow["trim"][lane] = result["trim"]
                if result["trim_clipped"]:
                    clipped |= 1 << lane
            request = True
        elif not self.coef_pending and steps is not None:
            for lane, (offset_step, gain_step, trim_step) in enumerate(steps):
                if lane == host_lane:
                    continue
                trim = self.active["trim"][lane] + trim_step
                self.shadow["offset"][lane] = saturate(self.active["offset"][lane] + offset_step, 16)
                self.shadow["gain"][lane] = max(0, min(0xFFFF, self.active["gain"][lane] + gain_step))
                self.shadow["trim"][lane] = saturate(trim, 10)
                if saturate(trim, 10) != trim:
                    clipped |= 1 << lane
            request = any(any(step) for step in steps)
        if host_lane is not None:
            field, lane, value = host
            self.shadow[field][lane] = value
        if request:
            self.coef_pending = True
        self.events = (self.events & ~events_clear) | (clipped << 10)
        return error

    def write_shadow(self, field, lane, value):
        """Host write; returns the w_err of the access."""
        return self.write_edge(host=(field, lane, value))

    def estimator_write(self, steps):
        """Shadow = active + step for every lane; request a swap only when a step is non-zero."""
        self.write_edge(steps=steps)

    def calibration_write(self, results):
        """The four lanes' results and one swap request, held while a swap is pending."""
        self.write_edge(calibration=results)

    def clear_events(self, mask):
        """W1C write of EVENTS on an edge with no shadow write."""
        self.write_edge(events_clear=mask)

    def _calibration_drain(self):
        if not self.coef_pending and self.calibration_queue:
            self.write_edge()

    def request_coef_swap(self):
        self.coef_pending = True

    def request_table_swap(self):
        self.table_pending = True

    def frame_boundary(self):
        """Apply what is due at an output frame boundary; returns (coef committed, table flipped)."""
        committed = False
        flipped = False
        if self.coef_pending:
            self.active = {key: list(value) for key, value in self.shadow.items()}
            self.coef_pending = False
            committed = True
        if self.table_pending and self.table_queue == 0:
            self.table_half ^= 1
            self.table_pending = False
            flipped = True
        self._calibration_drain()
        return committed, flipped

    @property
    def shadow_half(self):
        return self.table_half ^ 1


# ALIGNMENT AND LATENCY

def lane_word(samples):
    """Pack four 12-bit samples (oldest first) into a 48-bit lane word."""
    word = 0
    for j, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * j)
    return word


def output_samples(lane_words, half):
    """Raw samples of the output word for one lane word per lane and one half (0 even, 1 odd).

    Slot k takes lane k mod 4, lane sample 2*half for k < 4 and 2*half + 1 otherwise.
    """
    slots = []
    for k in range(SLOTS):
        lane = k % LANES
        j = 2 * half + (1 if k >= LANES else 0)
        slots.append(wrap(lane_words[lane] >> (12 * j), SAMPLE_BITS))
    return slots


def adc_index(word_index, lane, j):
    """ADC sample number of sample j of lane word word_index on lane."""
    return LANES * (4 * word_index + j) + lane


def core_edges_between(start, stop, period, first_edge=0.0):
    """Number of core edges t with start < t <= stop, edges at first_edge + i * period."""
    last = math.floor((stop - first_edge) / period + 1e-9)
    first = math.floor((start - first_edge) / period + 1e-9)
    return last - first


def frame_latency(lane_present_times, launch_time, core_period, first_edge=0.0):
    """Latency of one frame in core cycles.

    The frame arrives at the lane edge at which the last lane presents its marked word. The
    latency counts core edges after that up to the edge that launches the output word holding
    the frame's first sample. The own-pin latency of each lane counts from its own marked word.
    """
    arrival = max(lane_present_times)
    shared = core_edges_between(arrival, launch_time, core_period, first_edge)
    own = [core_edges_between(t, launch_time, core_period, first_edge) for t in lane_present_times]
    return shared, own


# CALIBRATION FIT

def _solve3(matrix, vector):
    a = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(3):
        pivot = max(range(column, 3), key=lambda r: abs(a[r][column]))
        a[column], a[pivot] = a[pivot], a[column]
        for row in range(3):
            if row != column:
                factor = a[row][column] / a[column][column]
                for k in range(column, 4):
                    a[row][k] -= factor * a[column][k]
    return [a[i][3] / a[i][i] for i in range(3)]


def fit_lane(record, phase_inc, lane):
    """Least squares of x(m) ~ a cos(theta) + b sin(theta) + c over one lane record.

    theta = 2 pi phase_inc (4m + lane) / 2^24. Returns (c, amplitude, phi) with
    x = c + amplitude cos(theta + phi).
    """
    normal = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for m, sample in enumerate(record):
        theta = 2.0 * math.pi * ((phase_inc * (4 * m + lane)) % (1 << 24)) / (1 << 24)
        row = (math.cos(theta), math.sin(theta), 1.0)
        for i in range(3):
            right[i] += row[i] * sample
            for k in range(3):
                normal[i][k] += row[i] * row[k]
    a, b, c = _solve3(normal, right)
    return c, math.hypot(a, b), math.atan2(-b, a)


def calibration_results(records, phase_inc, trim_scale):
    """Result registers of one calibration from the four 512-sample lane records."""
    fits = [fit_lane(records[lane], phase_inc, lane) for lane in range(LANES)]
    amplitudes = [fit[1] for fit in fits]
    mean_amplitude = sum(amplitudes) / LANES
    turns = []
    for lane in range(LANES):
        delta = (fits[lane][2] - fits[0][2]) / (2.0 * math.pi)
        delta -= math.floor(delta + 0.5)
        turns.append(delta)
    mean_turn = sum(turns) / LANES
    results = []
    for lane in range(LANES):
        offset = saturate(round_half_up(16.0 * fits[lane][0]), 16)
        gain = max(0, min(0xFFFF, round_half_up(GAIN_ONE * mean_amplitude / amplitudes[lane])))
        phase = saturate(round_half_up(65536.0 * (turns[lane] - mean_turn)), 16)
        amplitude = max(0, min(0xFFFF, round_half_up(amplitudes[lane])))
        trim = trim_from_phase(phase, trim_scale)
        results.append({"offset": offset, "gain": gain, "phase": phase,
                        "amplitude": amplitude, "trim": trim,
                        "trim_clipped": trim_clipped(phase, trim_scale)})
    return results


def trim_from_phase(phase, trim_scale):
    return saturate((wrap(phase, 16) * wrap(trim_scale, 16)) >> 12, 10)


def trim_clipped(phase, trim_scale):
    """True where the saturation changed the trim, which sets EVENTS[10 + lane]."""
    product = (wrap(phase, 16) * wrap(trim_scale, 16)) >> 12
    return saturate(product, 10) != product


# BACKGROUND ESTIMATOR

def estimator_block(stream, lane, block_log2):
    """mean, mag and corr of one lane over a block, each sum shifted right by block_log2.

    stream[1:-1] holds 4 * 2^block_log2 consecutive corrected ADC samples, the first from lane 0,
    and stream[0] and stream[-1] are the neighbours just outside the block.
    """
    total = 0
    magnitude = 0
    correlation = 0
    for m in range(1 << block_log2):
        n = 1 + lane + LANES * m
        y = stream[n]
        total += y
        magnitude += abs(y)
        sign = (y > 0) - (y < 0)
        correlation += sign * (stream[n + 1] - stream[n - 1])
    return total >> block_log2, magnitude >> block_log2, correlation >> block_log2


def estimator_steps(means, mags, corrs, dead, step_offset, step_gain, step_trim):
    """Per-lane (offset, gain, trim) steps at a block end.

    Lane 0 is the reference: its gain and trim never step, and lanes 1 to 3 step against their
    difference to lane 0. Every offset steps toward a zero mean.
    """
    steps = []
    for lane in range(LANES):
        offset = step_offset if means[lane] > dead else -step_offset if means[lane] < -dead else 0
        gain = 0
        trim = 0
        if lane != 0:
            gain_error = mags[lane] - mags[0]
            gain = -step_gain if gain_error > dead else step_gain if gain_error < -dead else 0
            corr_error = corrs[lane] - corrs[0]
            trim = -step_trim if corr_error > dead else step_trim if corr_error < -dead else 0
        steps.append((offset, gain, trim))
    return steps
