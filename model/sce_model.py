from dataclasses import dataclass

CHANNELS = 32
BEAT_BYTES = 16
MASK_BYTES = 4
WEIGHT_LIMIT = 8

ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1

WGT_OVERFLOW = 1 << 8
ACC_SATURATED = 1 << 9
ACT_FRAME = 1 << 10
WGT_FRAME = 1 << 11

LANE_COUNTS = (8, 9, 10)
KERNELS = (1, 3, 5, 7)
STRIDES = (1, 2)
ROW_BUFFER_CHUNKS = 256
WEIGHT_BUFFER_CHUNKS = 256


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def passes(lanes):
    return ceil_div(CHANNELS, lanes)


def requant_slots(lanes):
    return ceil_div(lanes, 2)


def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"LANES must be one of {LANE_COUNTS}, not {lanes}")


def signed8(byte):
    return byte - 256 if byte >= 128 else byte


@dataclass(frozen=True)
class Chunk:
    mask: int
    values: tuple

    def __post_init__(self):
        values = tuple(self.values)
        object.__setattr__(self, "values", values)
        if not 0 <= self.mask < 1 << CHANNELS:
            raise ValueError(f"mask {self.mask:#x} is not 32 bits")
        if len(values) != self.mask.bit_count():
            raise ValueError(f"mask {self.mask:#010x} needs {self.mask.bit_count()} values, got {len(values)}")
        for value in values:
            if not -128 <= value <= 127:
                raise ValueError(f"value {value} is not INT8")

    @property
    def count(self):
        return len(self.values)

    @classmethod
    def empty(cls):
        return cls(0, ())

    @classmethod
    def from_channels(cls, channels):
        if len(channels) != CHANNELS:
            raise ValueError(f"a chunk has {CHANNELS} channels, got {len(channels)}")
        mask = 0
        for channel, value in enumerate(channels):
            if value:
                mask |= 1 << channel
        return cls(mask, tuple(value for value in channels if value))

    def channels(self):
        result = [0] * CHANNELS
        for channel in range(CHANNELS):
            if self.mask >> channel & 1:
                result[channel] = value_at(self, channel)
        return result


def value_at(chunk, channel):
    return chunk.values[(chunk.mask & ((1 << channel) - 1)).bit_count()]


# beat framing

def beats_per_chunk(count):
    if count <= 12:
        return 1
    if count <= 28:
        return 2
    return 3


def chunk_beats(chunk):
    data = chunk.mask.to_bytes(MASK_BYTES, "little") + bytes(value & 0xFF for value in chunk.values)
    size = beats_per_chunk(chunk.count) * BEAT_BYTES
    data = data.ljust(size, b"\0")
    return [int.from_bytes(data[start:start + BEAT_BYTES], "little") for start in range(0, size, BEAT_BYTES)]


def frame(chunks, group):
    if group < 1 or len(chunks) % group:
        raise ValueError(f"{len(chunks)} chunks do not split into groups of {group}")
    beats = []
    for index, chunk in enumerate(chunks):
        words = chunk_beats(chunk)
        closes_group = (index + 1) % group == 0
        for position, word in enumerate(words):
            last = closes_group and position == len(words) - 1
            beats.append((int(last), word))
    return beats


def unframe(beats, count, group):
    # the receiver counts, so a misplaced or missing tlast only raises the frame error
    chunks = []
    frame_error = False
    position = 0
    for index in range(count):
        if position >= len(beats):
            raise ValueError(f"stream ends after {index} of {count} chunks")
        first = beats[position][1]
        mask = first & 0xFFFFFFFF
        size = beats_per_chunk(mask.bit_count())
        if position + size > len(beats):
            raise ValueError(f"stream ends inside chunk {index}")
        data = b"".join(word.to_bytes(BEAT_BYTES, "little") for _, word in beats[position:position + size])
        values = tuple(signed8(byte) for byte in data[MASK_BYTES:MASK_BYTES + mask.bit_count()])
        closes_group = (index + 1) % group == 0
        for offset in range(size):
            expected = closes_group and offset == size - 1
            if bool(beats[position + offset][0]) != expected:
                frame_error = True
        chunks.append(Chunk(mask, values))
        position += size
    if position != len(beats):
        raise ValueError(f"{len(beats) - position} beats left after {count} chunks")
    return chunks, frame_error


def beat_line(beat):
    last, data = beat
    return f"{last:x}{data:032x}"


def parse_beat_line(text):
    text = text.strip()
    if len(text) != 33 or text[0] not in "01":
        raise ValueError(f"not a beat line: {text!r}")
    return int(text[0]), int(text[1:], 16)


# weight rule

def limit_weight(chunk):
    if chunk.count <= WEIGHT_LIMIT:
        return chunk, False
    mask = 0
    kept = 0
    for channel in range(CHANNELS):
        if chunk.mask >> channel & 1:
            mask |= 1 << channel
            kept += 1
            if kept == WEIGHT_LIMIT:
                break
    return Chunk(mask, chunk.values[:WEIGHT_LIMIT]), True


# arithmetic

def clip24(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def match_pairs(act_mask, wgt_mask):
    match = act_mask & wgt_mask
    positions = [channel for channel in range(CHANNELS) if match >> channel & 1]
    return [tuple(positions[start:start + 2]) for start in range(0, len(positions), 2)]


def accumulate_step(acc, act, wgt):
    if wgt.count > WEIGHT_LIMIT:
        raise ValueError("weight chunk must pass limit_weight first")
    saturated = False
    for pair in match_pairs(act.mask, wgt.mask):
        total = acc + sum(value_at(act, channel) * value_at(wgt, channel) for channel in pair)
        acc = clip24(total)
        saturated |= acc != total
    return acc, saturated


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def requantize(acc, scale, shift, threshold):
    result = round_shift(acc * scale, shift)
    result = min(max(result, -128), 127)
    result = max(result, 0)
    return 0 if result < threshold else result


def issue_interval(matches, lanes, short_pass):
    interval = max(3, ceil_div(matches, 2))
    if short_pass:
        interval = max(interval, requant_slots(lanes))
    return interval


# layer

FIELD_WIDTHS = {
    "in_width": 8,
    "in_chunks": 7,
    "kernel": 3,
    "stride": 2,
    "out_rows": 16,
    "scale": 16,
    "shift": 5,
    "threshold": 7,
}


@dataclass(frozen=True)
class Layer:
    in_width: int
    in_chunks: int
    kernel: int
    stride: int
    out_rows: int
    scale: int = 1
    shift: int = 0
    threshold: int = 0

    @property
    def out_width(self):
        return (self.in_width - self.kernel) // self.stride + 1

    @property
    def in_rows(self):
        return (self.out_rows - 1) * self.stride + self.kernel

    @property
    def steps_per_pass(self):
        return self.kernel * self.kernel * self.in_chunks

    @property
    def slots(self):
        return self.kernel + self.stride

    @property
    def row_chunks(self):
        return self.in_width * self.in_chunks

    def weight_chunks(self, lanes):
        return passes(lanes) * self.steps_per_pass

    def weight_index(self, pass_index, ky, kx, chunk):
        return ((pass_index * self.kernel + ky) * self.kernel + kx) * self.in_chunks + chunk

    def problems(self, lanes):
        found = []
        for name, width in FIELD_WIDTHS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                found.append(f"{name.upper()} {value} does not fit {width} bits")
        if self.kernel not in KERNELS:
            found.append(f"KERNEL {self.kernel} not in {KERNELS}")
        if self.stride not in STRIDES:
            found.append(f"STRIDE {self.stride} not in {STRIDES}")
        if self.in_chunks < 1:
            found.append("IN_CHUNKS is 0")
        if self.in_width < self.kernel:
            found.append(f"IN_WIDTH {self.in_width} below KERNEL {self.kernel}")
        if self.out_rows < 1:
            found.append("OUT_ROWS is 0")
        if self.slots * self.row_chunks > ROW_BUFFER_CHUNKS:
            found.append(f"row buffer needs {self.slots * self.row_chunks} chunks")
        if self.weight_chunks(lanes) > WEIGHT_BUFFER_CHUNKS:
            found.append(f"weights need {self.weight_chunks(lanes)} chunks a lane")
        return found

    def check(self, lanes):
        check_lanes(lanes)
        found = self.problems(lanes)
        if found:
            raise ValueError("illegal layer: " + "; ".join(found))


# job

@dataclass
class JobResult:
    layer: Layer
    lanes: int
    accumulators: list
    outputs: list
    errors: int
    matched_macs: int
    steps: int
    min_cycles: int
    step_matches: list


def output_chunk(layer, lanes, pixel_accumulators):
    channels = []
    for channel in range(CHANNELS):
        acc = pixel_accumulators[channel // lanes][channel % lanes]
        channels.append(requantize(acc, layer.scale, layer.shift, layer.threshold))
    return Chunk.from_channels(channels)


def run_job(layer, lanes, act_rows, weights):
    layer.check(lanes)
    if len(act_rows) != layer.in_rows:
        raise ValueError(f"{len(act_rows)} activation rows, layer needs {layer.in_rows}")
    for row in act_rows:
        if len(row) != layer.row_chunks:
            raise ValueError(f"activation row of {len(row)} chunks, layer needs {layer.row_chunks}")
    if len(weights) != layer.weight_chunks(lanes):
        raise ValueError(f"{len(weights)} weight indices, layer needs {layer.weight_chunks(lanes)}")

    errors = 0
    limited = []
    for lane_chunks in weights:
        if len(lane_chunks) != lanes:
            raise ValueError(f"weight index with {len(lane_chunks)} lanes, need {lanes}")
        kept = []
        for chunk in lane_chunks:
            chunk, overflow = limit_weight(chunk)
            if overflow:
                errors |= WGT_OVERFLOW
            kept.append(chunk)
        limited.append(kept)

    short_pass = layer.steps_per_pass == 1
    matched_macs = 0
    min_cycles = 0
    step_matches = []
    accumulators = []
    outputs = []
    for out_row in range(layer.out_rows):
        row_accumulators = []
        row_outputs = []
        for out_x in range(layer.out_width):
            pixel_accumulators = []
            for pass_index in range(passes(lanes)):
                accs = [0] * lanes
                for ky in range(layer.kernel):
                    act_row = act_rows[out_row * layer.stride + ky]
                    for kx in range(layer.kernel):
                        pixel = out_x * layer.stride + kx
                        for chunk_index in range(layer.in_chunks):
                            act = act_row[pixel * layer.in_chunks + chunk_index]
                            lane_weights = limited[layer.weight_index(pass_index, ky, kx, chunk_index)]
                            busiest = 0
                            for lane in range(lanes):
                                wgt = lane_weights[lane]
                                matches = (act.mask & wgt.mask).bit_count()
                                busiest = max(busiest, matches)
                                matched_macs += matches
                                accs[lane], saturated = accumulate_step(accs[lane], act, wgt)
                                if saturated:
                                    errors |= ACC_SATURATED
                            step_matches.append(busiest)
                            min_cycles += issue_interval(busiest, lanes, short_pass)
                pixel_accumulators.append(accs)
            row_accumulators.append(pixel_accumulators)
            row_outputs.append(output_chunk(layer, lanes, pixel_accumulators))
        accumulators.append(row_accumulators)
        outputs.append(row_outputs)

    return JobResult(layer, lanes, accumulators, outputs, errors, matched_macs,
                     len(step_matches), min_cycles, step_matches)


# streams

def activation_beats(layer, act_rows):
    return frame([chunk for row in act_rows for chunk in row], layer.row_chunks)


def weight_beats(weights):
    chunks = [chunk for lane_chunks in weights for chunk in lane_chunks]
    return frame(chunks, len(chunks))


def output_beats(result):
    return frame([chunk for row in result.outputs for chunk in row], result.layer.out_width)


def run_streams(layer, lanes, act_stream, wgt_stream):
    layer.check(lanes)
    row_chunks = layer.row_chunks
    act_chunks, act_frame = unframe(act_stream, layer.in_rows * row_chunks, row_chunks)
    act_rows = [act_chunks[row * row_chunks:(row + 1) * row_chunks] for row in range(layer.in_rows)]

    wgt_count = layer.weight_chunks(lanes) * lanes
    wgt_chunks, wgt_frame = unframe(wgt_stream, wgt_count, wgt_count)
    weights = [wgt_chunks[index * lanes:(index + 1) * lanes] for index in range(layer.weight_chunks(lanes))]

    result = run_job(layer, lanes, act_rows, weights)
    if act_frame:
        result.errors |= ACT_FRAME
    if wgt_frame:
        result.errors |= WGT_FRAME
    return result
