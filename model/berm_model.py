# ---------------------------------------------------------------------------
# berm_model.py    Bit-exact transaction model of berm-sec
# ---------------------------------------------------------------------------

import math

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

FRAME_WORDS = 16
COORDINATES = 12
HEADS = 8
MAP_COLUMNS = 32
MAP_ROWS = 16
PAGE_ENTRIES = 512
BIN_INDEX_LIMIT = 1023
COUNTER_LIMIT = 0xFFFF

# Register offsets
ID = 0x000
CTRL = 0x004
IDLE_HOLDOFF = 0x008
BIN_CFG = 0x00C
ILC_GAIN = 0x010
ILC_LEAD = 0x014
ILC_PAGE = 0x018
GRID_SHIFT = 0x01C
GRID_ORIGIN_X = 0x020
GRID_ORIGIN_Y = 0x024
STATUS = 0x028

COUNTERS = {
    0x040: "frame",
    0x044: "abort",
    0x048: "drop",
    0x04C: "span",
    0x050: "end_ignored",
    0x054: "bin_drop",
    0x058: "overrun",
}

# Memory windows: base, number of 64-bit words, memory name
WINDOWS = (
    (0x1000, 64, "coef"),
    (0x2000, 512, "map0"),
    (0x3000, 512, "map1"),
    (0x4000, 512, "page0"),
    (0x5000, 512, "page1"),
)


# ---------------------------------------------------------------------------
# Fixed-point arithmetic
# ---------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    # Arithmetic shift right with round half up; Python's >> floors
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def field(word, position, bits=16):
    return to_signed(word >> position, bits)


def passes(lanes):
    if lanes not in (3, 4):
        raise ValueError("LANES must be 3 or 4")
    return COORDINATES // lanes


def burst_latency(lanes):
    """Cycles from the last word of a 16-word burst at idle to tag 11."""
    return 15 * passes(lanes) + 4


# ---------------------------------------------------------------------------
# Fusion and error former
# ---------------------------------------------------------------------------

def coefficient_address(coordinate, tag, lanes):
    pass_count = passes(lanes)
    return tag * pass_count + coordinate // lanes, coordinate % lanes


def pack_coefficients(matrix, lanes):
    """Coefficient RAM image (64 words) from a 12 x 16 matrix of Q1.14 values."""
    image = [0] * 64
    for coordinate in range(COORDINATES):
        for tag in range(FRAME_WORDS):
            address, lane = coefficient_address(coordinate, tag, lanes)
            value = matrix[coordinate][tag] & 0xFFFF
            image[address] |= value << (16 * lane)
    return image


def unpack_coefficients(image, lanes):
    matrix = [[0] * FRAME_WORDS for _ in range(COORDINATES)]
    for coordinate in range(COORDINATES):
        for tag in range(FRAME_WORDS):
            address, lane = coefficient_address(coordinate, tag, lanes)
            matrix[coordinate][tag] = field(image[address], 16 * lane)
    return matrix


def fuse(matrix, words):
    coordinates = []
    for coordinate in range(COORDINATES):
        total = 0
        for tag in range(FRAME_WORDS):
            total += matrix[coordinate][tag] * words[tag]
        coordinates.append(saturate(round_shift(total, 14), 32))
    return coordinates


def form_error(wafer, reticle):
    # 34-bit arithmetic, so r + 2 never wraps at full scale
    return saturate(wafer - round_shift(reticle, 2), 18)


def form_errors(coordinates):
    return (
        form_error(coordinates[0], coordinates[6]),
        form_error(coordinates[1], coordinates[7]),
        form_error(coordinates[5], coordinates[11]),
    )


# ---------------------------------------------------------------------------
# Grid correction
# ---------------------------------------------------------------------------

def clamp_shift(shift):
    return max(8, min(24, shift))


def grid_axis(position, origin, shift, last_cell):
    """Cell index and 9-bit weight along one axis."""
    relative = to_signed(position, 32) - to_signed(origin, 32)
    shift = clamp_shift(shift)
    if relative < 0:
        return 0, 0
    index = relative >> shift
    fraction = (relative >> (shift - 8)) & 255
    if index >= last_cell + 1:
        return last_cell, 256
    return index, fraction


def map_address(column, row):
    return row * MAP_COLUMNS + column


def interpolate(c00, c10, c01, c11, weight_x, weight_y):
    total = (c00 * (256 - weight_x) * (256 - weight_y)
             + c10 * weight_x * (256 - weight_y)
             + c01 * (256 - weight_x) * weight_y
             + c11 * weight_x * weight_y)
    return saturate(round_shift(total, 16), 16)


def grid_corrections(map0, map1, position_x, position_y, origin_x, origin_y, shift):
    cell_x, weight_x = grid_axis(position_x, origin_x, shift, MAP_COLUMNS - 2)
    cell_y, weight_y = grid_axis(position_y, origin_y, shift, MAP_ROWS - 2)
    corners = (
        map_address(cell_x, cell_y),
        map_address(cell_x + 1, cell_y),
        map_address(cell_x, cell_y + 1),
        map_address(cell_x + 1, cell_y + 1),
    )
    result = []
    for head in range(HEADS):
        memory = map0 if head < 4 else map1
        position = 16 * (head % 4)
        values = [field(memory[address], position) for address in corners]
        result.append(interpolate(*values, weight_x, weight_y))
    return result


def correct_words(words, corrections):
    corrected = list(words)
    for head in range(HEADS):
        corrected[8 + head] = saturate(words[8 + head] + corrections[head], 32)
    return corrected


# ---------------------------------------------------------------------------
# MA/MSD
# ---------------------------------------------------------------------------

def moving_average(sum_window, total_log):
    return round_shift(sum_window, total_log)


def moving_deviation(sum_window, square_window, total_log):
    frames = 1 << total_log
    return math.isqrt(frames * square_window - sum_window * sum_window) >> total_log


def metrics_word(bin_number, value):
    return ((bin_number % 512) << 23) | (value & 0x7FFFFF)


class Metrics:

    def __init__(self):
        self.scan_open = False
        self.history = {"x": [(0, 0)] * 512, "y": [(0, 0)] * 512}
        self.words = []
        self.size_log = 0
        self.window_log = 0

    def start(self, size_log, window_log):
        self.scan_open = True
        self.size_log = size_log
        self.window_log = window_log
        self.window = {"x": [0, 0], "y": [0, 0]}
        self.bins = 0
        self.frame_in_bin = 0
        self.clear_bin()

    def clear_bin(self):
        self.bin_sum = {"x": [0, 0], "y": [0, 0], "rz": 0}

    def bin_index(self):
        return min(self.bins, BIN_INDEX_LIMIT)

    def end(self):
        """Closes the scan and returns its count of complete bins."""
        self.scan_open = False
        return self.bin_index()

    def accumulate(self, error_x, error_y, error_rz):
        """Adds one window frame; returns (bin_frame, bin_end) records."""
        for axis, error in (("x", error_x), ("y", error_y)):
            self.bin_sum[axis][0] += error
            self.bin_sum[axis][1] += error * error
        self.bin_sum["rz"] += error_rz

        frame_record = {
            "first": self.bins == 0 and self.frame_in_bin == 0,
            "frame_index": self.frame_in_bin,
            "bin_index": self.bin_index(),
        }
        self.frame_in_bin += 1
        if self.frame_in_bin < (1 << self.size_log):
            return frame_record, None

        end_record = {
            "bin_index": self.bin_index(),
            "sum_x": self.bin_sum["x"][0],
            "sum_y": self.bin_sum["y"][0],
            "sum_rz": self.bin_sum["rz"],
        }
        self.close_bin()
        return frame_record, end_record

    def close_bin(self):
        # The history slot wraps with the true bin count, not the saturating index
        window_bins = 1 << self.window_log
        slot = self.bins % window_bins
        full_before = self.bins >= window_bins
        for axis in ("x", "y"):
            old_sum, old_square = self.history[axis][slot]
            new_sum, new_square = self.bin_sum[axis]
            self.history[axis][slot] = (new_sum, new_square)
            self.window[axis][0] += new_sum
            self.window[axis][1] += new_square
            if full_before:
                self.window[axis][0] -= old_sum
                self.window[axis][1] -= old_square

        if self.bins + 1 >= window_bins:
            total_log = self.size_log + self.window_log
            tag = 0
            for axis in ("x", "y"):
                sum_window, square_window = self.window[axis]
                average = moving_average(sum_window, total_log)
                deviation = moving_deviation(sum_window, square_window, total_log)
                self.words.append((tag, metrics_word(self.bins, average)))
                self.words.append((tag + 1, metrics_word(self.bins, deviation)))
                tag += 2

        self.bins += 1
        self.frame_in_bin = 0
        self.clear_bin()


# ---------------------------------------------------------------------------
# Iterative learning
# ---------------------------------------------------------------------------

def feedforward_word(x, y, rz):
    return page_word(x, y, rz)


def page_entry(word):
    return field(word, 0), field(word, 16), field(word, 32)


def page_word(x, y, rz):
    return (x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((rz & 0xFFFF) << 32)


def playback(entry, next_entry, frame_index, size_log):
    if next_entry is None:
        return entry
    half = (1 << size_log) >> 1
    step = ((next_entry - entry) * frame_index + half) >> size_log
    return saturate(entry + step, 16)


def learn(entry, bin_sum, size_log, gain):
    half = (1 << size_log) >> 1
    mean = (bin_sum + half) >> size_log
    return saturate(entry + round_shift(gain * mean, 12), 16)


def tail_start(complete_bins, lead):
    return max(0, min(complete_bins, PAGE_ENTRIES) - lead)


class Ilc:

    def __init__(self, pages):
        self.pages = pages
        self.learning = False
        self.playback_page = 0
        self.overrun_counted = False

    def start(self, learn_enable, gain, lead, playback_page):
        self.learning = learn_enable
        self.gain = gain
        self.lead = lead
        self.playback_page = playback_page
        self.overrun_counted = False

    def entry(self, index):
        return page_entry(self.pages[self.playback_page][index])

    def frame(self, record, size_log):
        bin_number = min(record["bin_index"], PAGE_ENTRIES - 1)
        current = self.entry(bin_number)
        following = None
        if bin_number < PAGE_ENTRIES - 1:
            following = self.entry(bin_number + 1)
        values = []
        for axis in range(3):
            next_value = None if following is None else following[axis]
            values.append(playback(current[axis], next_value, record["frame_index"], size_log))
        return tuple(values)

    def bin_end(self, record, size_log):
        """Learning write; returns True when this bin counts the overrun.

        The first bin past 511 counts the overrun in every scan, learning or not.
        """
        bin_number = record["bin_index"]
        if bin_number >= PAGE_ENTRIES:
            if self.overrun_counted:
                return False
            self.overrun_counted = True
            return True
        if not self.learning:
            return False
        if bin_number < self.lead:
            return False
        index = bin_number - self.lead
        entry = self.entry(index)
        sums = (record["sum_x"], record["sum_y"], record["sum_rz"])
        learned = [learn(entry[axis], sums[axis], size_log, self.gain) for axis in range(3)]
        self.pages[1 - self.playback_page][index] = page_word(*learned)
        return False

    def scan_end(self, complete_bins):
        """Swap, then tail copy; returns True when the pages swapped."""
        if not self.learning:
            return False
        old_page = self.playback_page
        new_page = 1 - old_page
        for index in range(tail_start(complete_bins, self.lead), PAGE_ENTRIES):
            self.pages[new_page][index] = self.pages[old_page][index]
        self.playback_page = new_page
        self.learning = False
        return True


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class BermModel:
    """Frames, strobes and AHB word accesses in; servo, feedforward and metrics words out."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        passes(lanes)
        self.memories = {
            "coef": [0] * 64,
            "map0": [0] * 512,
            "map1": [0] * 512,
            "page0": [0] * 512,
            "page1": [0] * 512,
        }
        self.staging = 0
        self.reset_compute()

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def reset_compute(self):
        # Memories keep their contents through a compute reset
        self.config = {
            CTRL: 0,
            IDLE_HOLDOFF: 256,
            BIN_CFG: 0,
            ILC_GAIN: 0,
            ILC_LEAD: 0,
            ILC_PAGE: 0,
            GRID_SHIFT: 16,
            GRID_ORIGIN_X: 0,
            GRID_ORIGIN_Y: 0,
        }
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.scan_active = False
        self.first_owed = False
        self.position = (0, 0)
        self.metrics = Metrics()
        self.ilc = Ilc([self.memories["page0"], self.memories["page1"]])
        self.servo = []
        self.feedforward = []

    @property
    def metrics_words(self):
        return self.metrics.words

    # -----------------------------------------------------------------------
    # Register file
    # -----------------------------------------------------------------------

    def count(self, name):
        self.counters[name] = min(COUNTER_LIMIT, self.counters[name] + 1)

    def window_of(self, address):
        for base, size, name in WINDOWS:
            if base <= address < base + 8 * size:
                return name, (address - base) >> 3, (address >> 2) & 1
        return None

    def write(self, address, value):
        """32-bit AHB write; returns False for an ERROR response."""
        value &= 0xFFFFFFFF
        if address & 3:
            return False
        window = self.window_of(address)
        if window is not None:
            name, index, upper = window
            if not upper:
                self.staging = value
            else:
                self.memories[name][index] = (value << 32) | self.staging
            return True
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return True
        if address in (ID, STATUS):
            return True
        if address not in self.config:
            return False
        if address == IDLE_HOLDOFF:
            value = max(16, value & 0xFFFF)
        elif address == BIN_CFG:
            value = min(4, value & 7) | (min(9, (value >> 8) & 15) << 8)
        elif address == GRID_SHIFT:
            value = clamp_shift(value & 31)
        elif address == CTRL or address == ILC_PAGE:
            value &= 1
        elif address == ILC_GAIN:
            value &= 0xFFFF
        elif address == ILC_LEAD:
            value &= 0x1FF
        self.config[address] = value
        return True

    def read(self, address):
        """32-bit AHB read; returns None for an ERROR response."""
        if address & 3:
            return None
        window = self.window_of(address)
        if window is not None:
            name, index, upper = window
            return (self.memories[name][index] >> (32 * upper)) & 0xFFFFFFFF
        if address == ID:
            return (0xBE5C << 16) | (0x01 << 8) | self.lanes
        if address == STATUS:
            # The access itself keeps the compute clock running
            return int(self.scan_active) | (1 << 2)
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        if address in self.config:
            return self.config[address]
        return None

    # -----------------------------------------------------------------------
    # Strobes and scan window
    # -----------------------------------------------------------------------

    def strobe(self, start=False, end=False):
        """Strobes taken between frames; a strobe in mid-frame acts at the next word 0."""
        if start:
            if self.scan_active:
                self.end_scan()
            self.scan_active = True
            self.first_owed = True
        elif end:
            if self.scan_active:
                self.end_scan()
            else:
                self.count("end_ignored")

    def end_scan(self):
        # A scan that ends before its first frame leaves no trace downstream
        self.scan_active = False
        self.first_owed = False
        self.close_metrics_scan()

    def close_metrics_scan(self):
        if not self.metrics.scan_open:
            return
        complete_bins = self.metrics.end()
        if self.ilc.scan_end(complete_bins):
            self.config[ILC_PAGE] ^= 1

    def start_metrics_scan(self):
        bin_cfg = self.config[BIN_CFG]
        self.metrics.start(bin_cfg & 7, (bin_cfg >> 8) & 15)
        self.ilc.start(bool(self.config[CTRL] & 1),
                       to_signed(self.config[ILC_GAIN], 16),
                       self.config[ILC_LEAD],
                       self.config[ILC_PAGE])

    # -----------------------------------------------------------------------
    # Frames
    # -----------------------------------------------------------------------

    def abort_frame(self):
        """An incomplete frame cut short; the first-frame flag moves on."""
        self.count("abort")

    def drop_word(self):
        self.count("drop")

    def frame(self, words):
        """One complete frame of 16 signed words; returns its 15 servo words."""
        words = [to_signed(word, 32) for word in words]
        window = self.scan_active
        first = self.first_owed and window
        if first:
            self.first_owed = False

        if window:
            corrections = grid_corrections(
                self.memories["map0"], self.memories["map1"],
                self.position[0], self.position[1],
                self.config[GRID_ORIGIN_X], self.config[GRID_ORIGIN_Y],
                self.config[GRID_SHIFT])
            words = correct_words(words, corrections)

        matrix = unpack_coefficients(self.memories["coef"], self.lanes)
        coordinates = fuse(matrix, words)
        self.position = (coordinates[0], coordinates[1])
        errors = form_errors(coordinates)

        output = [(tag, value & 0xFFFFFFFF) for tag, value in enumerate(coordinates)]
        output += [(12 + axis, errors[axis] & 0xFFFFFFFF) for axis in range(3)]
        self.servo.extend(output)
        self.count("frame")

        self.bin_frame(window, first, errors)
        return output

    def bin_frame(self, window, first, errors):
        if (first or not window) and self.metrics.scan_open:
            self.close_metrics_scan()
        if first:
            self.start_metrics_scan()
        if not (window and self.metrics.scan_open):
            return

        frame_record, end_record = self.metrics.accumulate(*errors)
        size_log = self.metrics.size_log
        self.feedforward.append(self.ilc.frame(frame_record, size_log))
        if end_record is not None:
            if self.ilc.bin_end(end_record, size_log):
                self.count("overrun")
