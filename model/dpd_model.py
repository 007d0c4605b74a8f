#!/usr/bin/env python3
# Coromandel-DPD bit-exact model

import argparse
import collections
import dataclasses
import sys

H = 4
LATENCY = 15
MIN_LEAD = 16

# Edges from the capture of the target sample to the end of the pending state
SWAP_SETTLE = 12
LAYER_SHIFTS = (8, 7, 7)
CORRECTION_SHIFT = 6
INDEX_MODULUS = 1 << 32
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Register map
INFO = 0x0000
STATUS = 0x0004
SWAP_TARGET = 0x0008
SWAP_CMD = 0x000C
SWAP_STATUS = 0x0010
SAMPLE_INDEX = 0x0014
ACT_BASE = (0x0020, 0x0030)
ACT_BREAK = 0x0
ACT_SLOPE = 0x4
ACT_OFFSET_LO = 0x8
ACT_OFFSET_HI = 0xC
SRAM_BASE = 0x4000
SRAM_COUNT = 10
SRAM_DEPTH = 128

# Responses and swap results
OKAY = 0
ERROR = 1
ACCEPTED = 0
LEAD_OUT_OF_RANGE = 1
ALREADY_PENDING = 2

# First SRAM and SRAM count of each layer group
GROUPS = ((0, 5), (5, 3), (8, 2))


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sram_address(sram, bank, set_number, half):
    return SRAM_BASE | sram << 10 | bank << 9 | set_number << 3 | half << 2


# Arithmetic

def round_tap(value):
    return saturate((value + 32) >> 6, 10)


def power(i, q):
    return min(511, (i * i + q * q + (1 << 21)) >> 22)


def scale(acc, shift):
    return saturate((acc + (1 << (shift - 1))) >> shift, 10)


def apply_correction(value, correction):
    return saturate(value + (correction << CORRECTION_SHIFT), 16)


def network_inputs(current, previous, earlier):
    return [round_tap(current[0]), round_tap(current[1]),
            round_tap(previous[0]), round_tap(previous[1]),
            round_tap(earlier[0]), round_tap(earlier[1]),
            power(*current), power(*previous)]


@dataclasses.dataclass(frozen=True)
class Activation:
    breaks: tuple = (0, 0, 0)
    slopes: tuple = (4, 4, 4, 4)
    offsets: tuple = (0, 0, 0, 0)

    def __post_init__(self):
        object.__setattr__(self, "breaks", tuple(int(b) for b in self.breaks))
        object.__setattr__(self, "slopes", tuple(int(k) for k in self.slopes))
        object.__setattr__(self, "offsets", tuple(int(o) for o in self.offsets))
        if len(self.breaks) != 3 or len(self.slopes) != 4 or len(self.offsets) != 4:
            raise ValueError("activation needs 3 breakpoints, 4 slopes and 4 offsets")
        if any(not -512 <= v <= 511 for v in self.breaks + self.offsets):
            raise ValueError("breakpoint or offset outside 10 bits")
        if any(not 0 <= k <= 7 for k in self.slopes):
            raise ValueError("slope code outside 0 to 7")

    def segment(self, y):
        return sum(y >= b for b in self.breaks)

    def slope_term(self, y, code):
        if code == 0:
            return 0
        if code < 4:
            return y >> (4 - code)
        return y << (code - 4)

    def __call__(self, y, trace=None, layer=""):
        segment = self.segment(y)
        code = self.slopes[segment]
        raw = self.slope_term(y, code) + self.offsets[segment]
        result = saturate(raw, 10)
        if trace is not None:
            trace[f"{layer} segment {segment} slope {code}"] += 1
            if raw != result:
                trace[f"{layer} activation saturates {'high' if raw > 0 else 'low'}"] += 1
        return result

    # Packing used by the design and by sets.mem
    def pack(self):
        value = 0
        for j, b in enumerate(self.breaks):
            value |= to_unsigned(b, 10) << (10 * j)
        for j, k in enumerate(self.slopes):
            value |= k << (30 + 3 * j)
        for j, o in enumerate(self.offsets):
            value |= to_unsigned(o, 10) << (42 + 10 * j)
        return value

    @classmethod
    def unpack(cls, value):
        return cls(tuple(to_signed(value >> (10 * j), 10) for j in range(3)),
                   tuple((value >> (30 + 3 * j)) & 7 for j in range(4)),
                   tuple(to_signed(value >> (42 + 10 * j), 10) for j in range(4)))

    # AHB shadow register fields
    def registers(self):
        breaks = sum(to_unsigned(b, 10) << (10 * j) for j, b in enumerate(self.breaks))
        slopes = sum(k << (4 * j) for j, k in enumerate(self.slopes))
        low = to_unsigned(self.offsets[0], 10) | to_unsigned(self.offsets[1], 10) << 16
        high = to_unsigned(self.offsets[2], 10) | to_unsigned(self.offsets[3], 10) << 16
        return [breaks, slopes, low, high]

    @classmethod
    def from_registers(cls, registers):
        breaks, slopes, low, high = registers
        return cls(tuple(to_signed(breaks >> (10 * j), 10) for j in range(3)),
                   tuple((slopes >> (4 * j)) & 7 for j in range(4)),
                   (to_signed(low, 10), to_signed(low >> 16, 10),
                    to_signed(high, 10), to_signed(high >> 16, 10)))


IDENTITY = Activation()


def _matrix(rows, columns, values):
    values = tuple(tuple(int(v) for v in row) for row in values)
    if len(values) != rows or any(len(row) != columns for row in values):
        raise ValueError(f"expected a {rows} x {columns} weight matrix")
    if any(not -128 <= v <= 127 for row in values for v in row):
        raise ValueError("weight outside 8 bits")
    return values


def _vector(length, values):
    values = tuple(int(v) for v in values)
    if len(values) != length:
        raise ValueError(f"expected {length} biases")
    if any(not -32768 <= v <= 32767 for v in values):
        raise ValueError("bias outside 16 bits")
    return values


@dataclasses.dataclass(frozen=True)
class WeightSet:
    w1: tuple
    b1: tuple
    w2: tuple
    b2: tuple
    w3: tuple
    b3: tuple
    act1: Activation = IDENTITY
    act2: Activation = IDENTITY

    def __post_init__(self):
        object.__setattr__(self, "w1", _matrix(4, 8, self.w1))
        object.__setattr__(self, "b1", _vector(4, self.b1))
        object.__setattr__(self, "w2", _matrix(4, 4, self.w2))
        object.__setattr__(self, "b2", _vector(4, self.b2))
        object.__setattr__(self, "w3", _matrix(2, 4, self.w3))
        object.__setattr__(self, "b3", _vector(2, self.b3))

    @classmethod
    def zero(cls, act1=IDENTITY, act2=IDENTITY):
        return cls([[0] * 8] * 4, [0] * 4, [[0] * 4] * 4, [0] * 4, [[0] * 4] * 2, [0] * 2, act1, act2)

    # SRAM word layout
    def words(self):
        layers = ((self.w1, self.b1, 256), (self.w2, self.b2, 128), (self.w3, self.b3, 64))
        result = []
        for (first, count), (weights, biases, bias_base) in zip(GROUPS, layers):
            group = 0
            for n, row in enumerate(weights):
                for k, w in enumerate(row):
                    group |= to_unsigned(w, 8) << (8 * (len(row) * n + k))
            for n, b in enumerate(biases):
                group |= to_unsigned(b, 16) << (bias_base + 16 * n)
            result += [(group >> (64 * j)) & MASK64 for j in range(count)]
        return result

    @classmethod
    def from_words(cls, words, act1=IDENTITY, act2=IDENTITY):
        groups = []
        for first, count in GROUPS:
            groups.append(sum(words[first + j] << (64 * j) for j in range(count)))

        def weights(group, rows, columns):
            return [[to_signed(group >> (8 * (columns * n + k)), 8) for k in range(columns)] for n in range(rows)]

        def biases(group, base, count):
            return [to_signed(group >> (base + 16 * n), 16) for n in range(count)]

        return cls(weights(groups[0], 4, 8), biases(groups[0], 256, 4),
                   weights(groups[1], 4, 4), biases(groups[1], 128, 4),
                   weights(groups[2], 2, 4), biases(groups[2], 64, 2), act1, act2)


def dense(weights, biases, inputs, shift, neurons, trace=None, layer=""):
    outputs = []
    for n in range(neurons):
        acc = biases[n] + sum(weights[n][k] * inputs[k] for k in range(len(inputs)))
        if not -(1 << 23) <= acc < (1 << 23):
            raise AssertionError(f"{layer} accumulator {acc} overflows 24 bits")
        raw = (acc + (1 << (shift - 1))) >> shift
        y = saturate(raw, 10)
        if trace is not None and raw != y:
            trace[f"{layer} saturates {'high' if raw > 0 else 'low'}"] += 1
        outputs.append(y)
    return outputs


def correction(inputs, weight_set, hidden=H, trace=None):
    ws = weight_set
    hidden1 = dense(ws.w1, ws.b1, inputs, LAYER_SHIFTS[0], hidden, trace, "layer 1")
    active1 = [ws.act1(y, trace, "layer 1") for y in hidden1]
    hidden2 = dense(ws.w2, ws.b2, active1, LAYER_SHIFTS[1], hidden, trace, "layer 2")
    active2 = [ws.act2(y, trace, "layer 2") for y in hidden2]
    return dense(ws.w3, ws.b3, active2, LAYER_SHIFTS[2], 2, trace, "output layer")


def output_sample(sample, weight_set, previous, earlier, hidden=H, trace=None):
    """Output of one valid sample, or the sample itself when no set is loaded."""
    if weight_set is None:
        return sample
    c_i, c_q = correction(network_inputs(sample, previous, earlier), weight_set, hidden, trace)
    out = (apply_correction(sample[0], c_i), apply_correction(sample[1], c_q))
    if trace is not None:
        for value, corrected in zip(sample, out):
            if corrected in (32767, -32768) and corrected != value:
                trace[f"output saturates {'high' if corrected > 0 else 'low'}"] += 1
    return out


class Datapath:
    """Sample-level view: valid samples in, output samples out, no timing."""

    def __init__(self, hidden=H):
        self.hidden = hidden
        self.history = [(0, 0), (0, 0)]

    def push(self, i, q, weight_set, trace=None):
        previous, earlier = self.history
        out = output_sample((i, q), weight_set, previous, earlier, self.hidden, trace)
        self.history = [(i, q), previous]
        return out


# Block-level model

PortSample = collections.namedtuple(
    "PortSample",
    "dac_valid dac_i dac_q tap_valid tap_in_i tap_in_q tap_out_i tap_out_q index tag")

Entry = collections.namedtuple("Entry", "valid index in_i in_q out_i out_q tag")
IDLE = Entry(False, None, 0, 0, 0, 0, None)
UNKNOWN = "unknown"


@dataclasses.dataclass
class Swap:
    bank: int
    set_number: int
    target: int
    weights: object
    marked_edge: object = None


class Dpd:
    """The whole block at the level of clk_core edges and served AHB transfers.

    clock() is one rising edge of clk_core. An AHB transfer is served at once,
    between two edges, so the crossing is not modelled cycle by cycle.
    Values that the hardware leaves undefined (SRAM words never written, a high
    half committed after a clk_fab reset without a new low half) are None.
    """

    def __init__(self, hidden=H):
        self.hidden = hidden
        self.sram = [[[None, None] for _ in range(SRAM_DEPTH)] for _ in range(SRAM_COUNT)]
        self.trace = collections.defaultdict(collections.Counter)
        self.edge = 0
        self.reset_port = True
        self.reset_replica = True
        self.blank = False
        self.guard = False
        self.fab_reset()
        self._clear_core()

    # Resets

    def fab_reset(self):
        self.swap_target = 0
        self.core_reset_flag = True
        self.low_half = None

    def _clear_core(self):
        self.sample_index = 0
        self.history = [(0, 0), (0, 0)]
        self.shadow = [IDENTITY, IDENTITY]
        self.pending = None
        self.active_bank = None
        self.result = ACCEPTED
        self.status_bank = 0
        self.status_set = 0
        self.in_force = None
        self.line = collections.deque([IDLE] * LATENCY)
        self.sent = (IDLE, False)

    @property
    def core_in_reset(self):
        return self.reset_port or self.reset_replica

    def reset(self, core_cycles=16):
        """Both resets at their minimum length, ending just before edge R + 2."""
        self.fab_reset()
        for _ in range(core_cycles):
            self.clock(rst_core_n=False)
        self.clock()
        self.clock()

    # Sample path

    def clock(self, cfr_valid=False, cfr_i=0, cfr_q=0, dac_blank=False, rst_core_n=True):
        if not rst_core_n:
            self.core_reset_flag = True

        # Apply the reset through a port register and one replica
        if self.reset_replica:
            self._clear_core()
            outputs = PortSample(False, 0, 0, False, 0, 0, 0, 0, None, None)
        else:
            sent, blanked = self.sent
            tap_valid = sent.valid and not blanked
            outputs_tap = (tap_valid,
                           sent.in_i if sent.valid else 0, sent.in_q if sent.valid else 0,
                           sent.out_i if tap_valid else 0, sent.out_q if tap_valid else 0)

            # Zero the sample after a blanked edge, and the one after that for the release guard
            launched = self.line.popleft()
            zeroed = self.blank or self.guard
            shown = launched.valid and not zeroed
            outputs = PortSample(launched.valid,
                                 launched.out_i if shown else 0, launched.out_q if shown else 0,
                                 *outputs_tap, launched.index, launched.tag)
            self.sent = (launched, zeroed)

            if cfr_valid:
                self.line.append(self._capture(int(cfr_i), int(cfr_q)))
            else:
                self.line.append(IDLE)
            self._settle_swap()

        self.guard = self.blank
        self.blank = bool(dac_blank)
        self.reset_replica = self.reset_port
        self.reset_port = not rst_core_n
        self.edge += 1
        return outputs

    def _capture(self, i, q):
        if not -32768 <= i <= 32767 or not -32768 <= q <= 32767:
            raise ValueError("input sample outside 16 bits")
        index = self.sample_index
        swap = self.pending
        if swap is not None and swap.marked_edge is None and index == swap.target:
            swap.marked_edge = self.edge
            self.in_force = ((swap.bank, swap.set_number), swap.weights)

        previous, earlier = self.history
        if self.in_force is None:
            tag, out = None, (i, q)
        else:
            tag, weights = self.in_force
            if weights is UNKNOWN:
                out = (None, None)
            else:
                out = output_sample((i, q), weights, previous, earlier, self.hidden, self.trace[tag])
        self.history = [(i, q), previous]
        self.sample_index = (index + 1) % INDEX_MODULUS
        return Entry(True, index, i, q, out[0], out[1], tag)

    def _settle_swap(self):
        swap = self.pending
        if swap is not None and swap.marked_edge is not None and self.edge - swap.marked_edge >= SWAP_SETTLE:
            self.active_bank = swap.bank
            self.pending = None

    # AHB-Lite slave

    def ahb_read(self, address, size=2):
        return self._access(False, address, 0, size)

    def ahb_write(self, address, data, size=2):
        return self._access(True, address, data & MASK32, size)[0]

    def _access(self, write, address, data, size):
        address &= 0xFFFF
        if size != 2 or address & 3:
            return ERROR, 0
        if address & 0xC000 == SRAM_BASE:
            return self._sram_access(write, address, data)

        if address == INFO:
            return (ERROR, 0) if write else (OKAY, LATENCY | self.hidden << 8 | MIN_LEAD << 16)

        if address == STATUS:
            if not write:
                return OKAY, int(self.core_reset_flag) | int(self.core_in_reset) << 1
            # Keep CORE_RESET while the core is still in reset, because the reset sets it again
            if data & 1 and not self.core_in_reset:
                self.core_reset_flag = False
            return OKAY, 0

        if address == SWAP_TARGET:
            if write:
                self.swap_target = data
            return OKAY, 0 if write else self.swap_target

        # Refuse a swap command locally while the sticky bit is set
        if address == SWAP_CMD and write and self.core_reset_flag:
            return ERROR, 0

        if address in (SWAP_STATUS, SAMPLE_INDEX) and write:
            return ERROR, 0

        layer = next((n for n, base in enumerate(ACT_BASE) if base <= address < base + 16), None)
        if address not in (SWAP_CMD, SWAP_STATUS, SAMPLE_INDEX) and layer is None:
            return ERROR, 0

        # Everything below is served by the core
        if self.core_in_reset:
            return ERROR, 0

        if address == SWAP_CMD:
            return (self._swap_command(data), 0) if write else (OKAY, 0)
        if address == SWAP_STATUS:
            return OKAY, self.swap_status()
        if address == SAMPLE_INDEX:
            return OKAY, self.sample_index

        field = (address - ACT_BASE[layer]) // 4
        registers = self.shadow[layer].registers()
        if not write:
            return OKAY, registers[field]
        if self.pending is not None:
            return ERROR, 0
        registers[field] = data
        self.shadow[layer] = Activation.from_registers(registers)
        return OKAY, 0

    def _sram_access(self, write, address, data):
        sram = (address >> 10) & 0xF
        bank = (address >> 9) & 1
        word = (address >> 3) & 0x7F
        half = (address >> 2) & 1
        if sram >= SRAM_COUNT:
            return ERROR, 0

        # Hold the low half on the clk_fab side
        if write and half == 0:
            self.low_half = data
            return OKAY, 0

        if self.core_in_reset:
            return ERROR, 0
        if not write:
            return OKAY, self.sram[sram][word][half]
        if bank == self.active_bank or (self.pending is not None and bank == self.pending.bank):
            return ERROR, 0
        self.sram[sram][word] = [self.low_half, data]
        return OKAY, 0

    def swap_result(self, index):
        """Result of a swap command that the core evaluates while the next valid sample gets this index."""
        if self.pending is not None:
            return ALREADY_PENDING
        lead = (self.swap_target - index) % INDEX_MODULUS
        if lead < MIN_LEAD or lead >= 1 << 31:
            return LEAD_OUT_OF_RANGE
        return ACCEPTED

    def _swap_command(self, data):
        set_number = data & 0x3F
        bank = (data >> 8) & 1
        self.result = self.swap_result(self.sample_index)
        if self.result != ACCEPTED:
            return ERROR

        # Stage the set and both activation shadows
        word = bank << 6 | set_number
        halves = [half for sram in range(SRAM_COUNT) for half in self.sram[sram][word]]
        if None in halves:
            weights = UNKNOWN
        else:
            words = [self.sram[sram][word][0] | self.sram[sram][word][1] << 32 for sram in range(SRAM_COUNT)]
            weights = WeightSet.from_words(words, *self.shadow)
        self.pending = Swap(bank, set_number, self.swap_target, weights)
        self.result = ACCEPTED
        self.status_bank = bank
        self.status_set = set_number
        return OKAY

    # The bank and set fields keep the last accepted command after it completes
    def swap_status(self):
        return (int(self.pending is not None)
                | int(self.active_bank is not None) << 1
                | (self.active_bank or 0) << 2
                | self.status_bank << 3
                | self.status_set << 8
                | self.result << 16)

    # Software sequences over AHB

    def write_set(self, bank, set_number, weight_set):
        responses = []
        for sram, word in enumerate(weight_set.words()):
            responses.append(self.ahb_write(sram_address(sram, bank, set_number, 0), word & MASK32))
            responses.append(self.ahb_write(sram_address(sram, bank, set_number, 1), word >> 32))
        for layer, activation in enumerate((weight_set.act1, weight_set.act2)):
            for field, value in enumerate(activation.registers()):
                responses.append(self.ahb_write(ACT_BASE[layer] + 4 * field, value))
        return responses

    def swap(self, bank, set_number, target):
        self.ahb_write(SWAP_TARGET, target % INDEX_MODULUS)
        return self.ahb_write(SWAP_CMD, bank << 8 | set_number)


# Event files

# Cycles that a write may take from its issue to its response, counted from its cycle or from the deadline of
# the write before it, whichever is later
WRITE_CYCLES = 32

# A swap completes at most this many cycles after its target sample is captured
SWAP_COMPLETE_BOUND = 16

# Cycles added on each side of a write's window, for the port register and the index update
WINDOW_MARGIN = 2

DRAIN = LATENCY + 1

EVENT_FORMAT = f"""\
Event file
  One event a line. Blank lines, and text from '#' to the end of a line, are ignored.

  sample I Q       one clk_core cycle with cfr_valid high and the input sample (I, Q),
                   decimal, -32768 to 32767
  gap [N]          N clk_core cycles (default 1) with cfr_valid low
  blank 0|1        dac_blank from the next cycle on (low at the start)
  write ADDR DATA  one AHB-Lite word write, both values hexadecimal with the prefix 0x,
                   issued at the next cycle

  Cycle 0 is the first sample or gap. It comes after both resets have ended and after the AHB
  slave has seen the core out of reset (STATUS.CORE_IN_RESET reads 0). CORE_RESET is then still
  set, so the file must clear it (write 0x0004 0x1) before its first swap command. Samples get
  the indices 0, 1, 2 and so on, in file order. The run ends {DRAIN} cycles after the last cycle
  line, with cfr_valid low and dac_blank as it was last set.

AHB writes against the sample clock
  The bus is asynchronous to clk_core, so the exact edge at which the core acts on a write
  cannot be predicted. Writes are served one at a time, in file order. A write listed before
  cycle n is issued at cycle n or later, after the write before it has completed. Its window
  runs from cycle n to its deadline, which is {WRITE_CYCLES} cycles after n or after the deadline
  of the write before it, whichever is later. The model applies every write at the start of
  its window, and refuses a file (exit 2) whose result could depend on where in the window the
  core acts:
    - no window, widened by {WINDOW_MARGIN} cycles on each side, may overlap cycles k to
      k + {SWAP_COMPLETE_BOUND} of a swap accepted earlier, where k captures the swap's target
      sample, because the swap completes somewhere in that span;
    - a swap command must get the same result at every sample index that its widened window
      can see, so the lead d = (SWAP_TARGET - index) mod 2^32 is either within {MIN_LEAD} to
      2^31 - 1 throughout (accepted) or outside it throughout (rejected);
    - an accepted swap must stage SRAM words whose two halves the file wrote;
    - every deadline must fall within the run.
  The index stands still during a gap, so a swap command listed inside a gap that covers its
  widened window sees exactly one index. That is how a file gives an exact lead, such as {MIN_LEAD}.
  A testbench that drives the file must issue no write before its cycle and must complete
  every write by its deadline.

Output file
  write LINE ADDRESS DATA RESPONSE CYCLE DEADLINE
      every write, with its line in the event file and its response (OKAY or ERROR)
  swap LINE BANK SET TARGET RESULT CAPTURE DAC TAP
      every swap command, with its result (accepted, lead, pending, or refused while
      CORE_RESET is set) and, for an accepted swap, the cycle that captures the target sample,
      the cycle that launches it on dac_* (CAPTURE + {LATENCY}) and the cycle that shows it on
      tap_* (CAPTURE + {LATENCY + 1}); '-' where there is none. The target sample and every
      later one are computed with the new set, every earlier one with the previous set
  CYCLE DAC_VALID DAC_I DAC_Q TAP_VALID TAP_IN_I TAP_IN_Q TAP_OUT_I TAP_OUT_Q
      the ports after clk_core edge CYCLE, decimal. A sample captured at cycle k is launched on
      dac_* at k + {LATENCY}, and appears on tap_* at k + {LATENCY + 1} with the dac_* values that
      were sent for it. dac_blank high at cycle n zeroes dac_i and dac_q at cycles n + 1 and
      n + 2, the second for the release guard. A sample zeroed on dac_* shows its input on tap_in_*,
      zero on tap_out_* and tap_valid low.
"""

Cycle = collections.namedtuple("Cycle", "line valid i q blank")
Write = collections.namedtuple("Write", "line cycle address data")


class EventError(Exception):
    pass


def _number(text, line, low, high, base=10):
    try:
        if base == 16:
            if not text.startswith("0x"):
                raise ValueError
            value = int(text[2:], 16)
        else:
            value = int(text, 10)
    except ValueError:
        raise EventError(f"line {line}: '{text}' is not a {'hexadecimal' if base == 16 else 'decimal'} number")
    if not low <= value <= high:
        raise EventError(f"line {line}: {text} is outside {low} to {high}")
    return value


def read_events(lines):
    """Cycles and writes of an event file, in order."""
    cycles = []
    writes = []
    blank = False
    for line, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        keyword, arguments = words[0], words[1:]
        if keyword == "sample" and len(arguments) == 2:
            i, q = (_number(word, line, -32768, 32767) for word in arguments)
            cycles.append(Cycle(line, True, i, q, blank))
        elif keyword == "gap" and len(arguments) <= 1:
            count = _number(arguments[0], line, 1, 1 << 24) if arguments else 1
            cycles += [Cycle(line, False, 0, 0, blank)] * count
        elif keyword == "blank" and len(arguments) == 1 and arguments[0] in ("0", "1"):
            blank = arguments[0] == "1"
        elif keyword == "write" and len(arguments) == 2:
            address = _number(arguments[0], line, 0, 0xFFFF, 16)
            data = _number(arguments[1], line, 0, MASK32, 16)
            writes.append(Write(line, len(cycles), address, data))
        else:
            raise EventError(f"line {line}: cannot read '{text.strip()}'")
    return cycles, writes


def run_events(cycles, writes, hidden=H):
    """Ports at every cycle, write responses and swap results of one event file."""
    total = len(cycles) + DRAIN
    last = cycles[-1] if cycles else Cycle(0, False, 0, 0, False)
    cycles = cycles + [Cycle(last.line, False, 0, 0, last.blank)] * DRAIN

    # Index of the next valid sample at every cycle, and the cycle that captures each index
    next_index = [0]
    capture = []
    for number, cycle in enumerate(cycles):
        if cycle.valid:
            capture.append(number)
        next_index.append(len(capture))

    # Windows of the writes
    deadlines = []
    for write in writes:
        start = max(write.cycle, deadlines[-1]) if deadlines else write.cycle
        deadlines.append(start + WRITE_CYCLES)
    if deadlines and deadlines[-1] >= total:
        raise EventError(f"line {writes[-1].line}: the last write's deadline {deadlines[-1]} is beyond the run, "
                         f"which ends at cycle {total - 1}; add gaps")

    block = Dpd(hidden)
    block.reset()
    responses = []
    swaps = []
    completing = []
    ports = []
    pending_writes = collections.deque(zip(writes, deadlines))
    for number, cycle in enumerate(cycles):
        while pending_writes and pending_writes[0][0].cycle == number:
            write, deadline = pending_writes.popleft()
            first = max(0, write.cycle - WINDOW_MARGIN)
            end = min(total, deadline + WINDOW_MARGIN)

            # Keep every window clear of a completing swap
            for swap_line, start in completing:
                if first <= start + SWAP_COMPLETE_BOUND and start <= end:
                    raise EventError(f"line {write.line}: the write may reach the core at cycles {first} to {end}, "
                                     f"while the swap of line {swap_line} completes at cycles {start} to "
                                     f"{start + SWAP_COMPLETE_BOUND}")

            # Require one result of a swap command over its window
            swap_command = write.address == SWAP_CMD and not block.core_reset_flag
            if swap_command:
                results = {block.swap_result(index) for index in range(next_index[first], next_index[end] + 1)}
                if len(results) > 1:
                    raise EventError(f"line {write.line}: the swap command may reach the core at cycles {first} to "
                                     f"{end}, where its lead to target {block.swap_target} is accepted for some "
                                     f"sample indices and rejected for others")

            response = block.ahb_write(write.address, write.data)
            responses.append((write, response, deadline))
            if write.address == SWAP_CMD:
                result = ("refused" if not swap_command else
                          ("accepted", "lead", "pending")[block.result])
                target_cycle = None
                if result == "accepted":
                    if block.pending.weights is UNKNOWN:
                        raise EventError(f"line {write.line}: the swap stages bank {block.pending.bank} set "
                                         f"{block.pending.set_number}, whose words the file has not all written")
                    if block.pending.target < len(capture):
                        target_cycle = capture[block.pending.target]
                        completing.append((write.line, target_cycle))
                swaps.append((write, result, block.swap_target, target_cycle))

        if block.sample_index != next_index[number]:
            raise AssertionError(f"cycle {number}: index {block.sample_index}, expected {next_index[number]}")
        ports.append(block.clock(cycle.valid, cycle.i, cycle.q, cycle.blank))
    return ports, responses, swaps


def write_output(path, source, ports, responses, swaps):
    swap_lines = {write.line: (result, target, capture) for write, result, target, capture in swaps}
    by_cycle = collections.defaultdict(list)
    for write, response, deadline in responses:
        by_cycle[write.cycle].append((write, response, deadline))

    def field(value):
        return "-" if value is None else str(value)

    with open(path, "w") as out:
        out.write(f"# Coromandel-DPD model run of {source}\n")
        out.write("# write LINE ADDRESS DATA RESPONSE CYCLE DEADLINE\n")
        out.write("# swap LINE BANK SET TARGET RESULT CAPTURE DAC TAP\n")
        out.write("# CYCLE DAC_VALID DAC_I DAC_Q TAP_VALID TAP_IN_I TAP_IN_Q TAP_OUT_I TAP_OUT_Q\n")
        for number, port in enumerate(ports):
            for write, response, deadline in by_cycle[number]:
                out.write(f"write {write.line} 0x{write.address:04x} 0x{write.data:08x} "
                          f"{'OKAY' if response == OKAY else 'ERROR'} {write.cycle} {deadline}\n")
                if write.line in swap_lines:
                    result, target, capture = swap_lines[write.line]
                    launch = None if capture is None else capture + LATENCY
                    tap = None if capture is None else capture + LATENCY + 1
                    out.write(f"swap {write.line} {(write.data >> 8) & 1} {write.data & 0x3F} {target} {result} "
                              f"{field(capture)} {field(launch)} {field(tap)}\n")
            values = (port.dac_valid, port.dac_i, port.dac_q, port.tap_valid,
                      port.tap_in_i, port.tap_in_q, port.tap_out_i, port.tap_out_q)
            out.write(f"{number} " + " ".join(str(int(value)) for value in values) + "\n")


def run_command(source, output, hidden=H):
    try:
        with open(source) as handle:
            cycles, writes = read_events(handle)
        ports, responses, swaps = run_events(cycles, writes, hidden)
    except (OSError, EventError) as error:
        print(f"dpd_model: {error}")
        return 2
    write_output(output, source, ports, responses, swaps)

    errors = sum(response != OKAY for _, response, _ in responses)
    print(f"dpd_model: {len(ports)} cycles, {sum(cycle.valid for cycle in cycles)} samples, "
          f"{len(responses)} writes ({errors} ERROR), written to {output}")
    for write, result, target, capture in swaps:
        if capture is not None:
            print(f"dpd_model: swap of line {write.line} to bank {(write.data >> 8) & 1} set {write.data & 0x3F} "
                  f"takes effect at sample {target}, captured at cycle {capture}, "
                  f"on dac_* at {capture + LATENCY} and on tap_* at {capture + LATENCY + 1}")
        else:
            print(f"dpd_model: swap of line {write.line} to target {target}: {result}")
    return 0


# Self-test

def _example_set():
    """One path per output so that each value can be worked by hand."""
    ws = WeightSet.zero()
    w1 = [list(row) for row in ws.w1]
    w1[0][0] = 64
    w1[3][7] = -1
    w2 = [list(row) for row in ws.w2]
    w2[0][0] = 64
    w3 = [list(row) for row in ws.w3]
    w3[0][0] = 64
    return WeightSet(w1, [-2, 0, 0, 0x1234], w2, [0, 0, 0, 0x0155], w3, [0, -200], IDENTITY, IDENTITY)


def self_test():
    checks = []

    def check(name, got, expected):
        checks.append((name, got == expected))
        if got != expected:
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")

    def group(name):
        print(f"self-test: {name}")

    group("tap rounding")
    for value, expected in ((31, 0), (32, 1), (-32, 0), (-33, -1), (95, 1), (96, 2), (-96, -1),
                            (32735, 511), (32736, 511), (32767, 511), (-32736, -511), (-32737, -512),
                            (-32768, -512)):
        check(f"r({value})", round_tap(value), expected)

    group("envelope power")
    for sample, expected in (((0, 0), 0), ((1024, 1023), 0), ((1024, 1024), 1), ((2896, 0), 2),
                             ((-32768, 0), 256), ((23170, 23170), 256), ((32767, 32767), 511),
                             ((-32768, -32768), 511), ((32767, -32768), 511)):
        check(f"p{sample}", power(*sample), expected)

    group("layer rounding and saturation")
    for acc, shift, expected in ((127, 8, 0), (128, 8, 1), (-128, 8, 0), (-129, 8, -1), (384, 8, 2),
                                 (-384, 8, -1), (63, 7, 0), (64, 7, 1), (-64, 7, 0), (-65, 7, -1),
                                 (130815, 8, 511), (130944, 8, 511), (-131072, 8, -512),
                                 (-131201, 8, -512), (557056, 8, 511), (-557056, 8, -512),
                                 (65471, 7, 511), (-65600, 7, -512)):
        check(f"scale({acc}, {shift})", scale(acc, shift), expected)
    check("dense at the accumulator bound", dense([[-128] * 8], [32767], [-512] * 8, 8, 1), [511])

    group("slope codes")
    for code, low, high in ((0, 0, 0), (1, -13, 9), (2, -25, 19), (3, -50, 38), (4, -100, 77),
                            (5, -200, 154), (6, -400, 308), (7, -512, 511)):
        activation = Activation((0, 0, 0), (code,) * 4, (0,) * 4)
        check(f"k{code} at -100", activation(-100), low)
        check(f"k{code} at 77", activation(77), high)
    check("k1 at -1", Activation(slopes=(1,) * 4)(-1), -1)
    check("k1 at 7", Activation(slopes=(1,) * 4)(7), 0)
    check("k4 offset", Activation(offsets=(-50,) * 4)(77), 27)
    check("k7 at the top", Activation(slopes=(7,) * 4, offsets=(7,) * 4)(63), 511)
    check("k7 saturation", Activation(slopes=(7,) * 4)(64), 511)
    check("offset saturation low", Activation(slopes=(4,) * 4, offsets=(-512,) * 4)(-1), -512)
    for y in (-512, -1, 0, 511):
        check(f"identity at {y}", IDENTITY(y), y)

    group("unsorted breakpoints")
    activation = Activation((200, -100, 50), (0,) * 4, (10, 20, 30, 40))
    for y, expected in ((-512, 10), (-101, 10), (-100, 20), (49, 20), (50, 30), (199, 30), (200, 40), (511, 40)):
        check(f"breaks (200, -100, 50) at {y}", activation(y), expected)
    activation = Activation((50, 50, -300), (0,) * 4, (10, 20, 30, 40))
    for y, expected in ((-301, 10), (-300, 20), (49, 20), (50, 40)):
        check(f"breaks (50, 50, -300) at {y}", activation(y), expected)

    group("output correction")
    for value, c, expected in ((32767, 1, 32767), (-32768, -1, -32768), (100, -3, -92), (-32768, 511, -64),
                               (32767, -512, -1), (0, 511, 32704), (0, -512, -32768), (32704, 1, 32767)):
        check(f"sat16({value} + {c} << 6)", apply_correction(value, c), expected)

    group("activation packing")
    activation = Activation((-1, 0, 1), (0, 1, 7, 4), (-512, 511, 0, 5))
    check("82-bit packing", activation.pack(), 0x5001FF80272001003FF)
    check("unpack", Activation.unpack(0x5001FF80272001003FF), activation)
    check("registers", activation.registers(), [0x001003FF, 0x4710, 0x01FF0200, 0x00050000])
    check("identity registers", IDENTITY.registers(), [0, 0x4444, 0, 0])

    group("weight set layout")
    words = _example_set().words()
    check("SRAM 0", words[0], 0x40)
    check("SRAM 3", words[3], 0xFF00000000000000)
    check("SRAM 4", words[4], 0x123400000000FFFE)
    check("SRAM 5", words[5], 0x40)
    check("SRAM 7", words[7], 0x0155000000000000)
    check("SRAM 8", words[8], 0x40)
    check("SRAM 9", words[9], 0xFF380000)
    check("other SRAMs", [words[n] for n in (1, 2, 6)], [0, 0, 0])
    check("layout round trip", WeightSet.from_words(words), _example_set())

    group("network")
    ws = _example_set()
    check("x = (1000, 0), zero history", output_sample((1000, 0), ws, (0, 0), (0, 0)), (1064, -128))
    check("no set loaded", output_sample((1000, 0), None, (0, 0), (0, 0)), (1000, 0))
    check("most negative", output_sample((-32768, 5000), ws, (1000, 0), (0, 0)), (-32768, 4872))
    check("inputs", network_inputs((-32768, -32768), (1000, 0), (32767, 32)),
          [-512, -512, 16, 0, 511, 1, 511, 0])

    group("block reset state")
    block = Dpd()
    block.reset()
    check("INFO", block.ahb_read(INFO), (OKAY, 0x0010040F))
    check("STATUS", block.ahb_read(STATUS), (OKAY, 0x1))
    check("SWAP_STATUS", block.ahb_read(SWAP_STATUS), (OKAY, 0))
    check("SAMPLE_INDEX", block.ahb_read(SAMPLE_INDEX), (OKAY, 0))
    check("ACT1_SLOPE", block.ahb_read(ACT_BASE[0] + ACT_SLOPE), (OKAY, 0x4444))
    check("ACT2_BREAK", block.ahb_read(ACT_BASE[1] + ACT_BREAK), (OKAY, 0))
    check("SWAP_CMD reads 0", block.ahb_read(SWAP_CMD), (OKAY, 0))

    group("transfer errors")
    check("halfword", block.ahb_read(INFO, size=1), (ERROR, 0))
    check("misaligned", block.ahb_read(0x0002), (ERROR, 0))
    check("unmapped 0x18", block.ahb_read(0x0018), (ERROR, 0))
    check("unmapped 0x40", block.ahb_read(0x0040), (ERROR, 0))
    check("unmapped 0x8000", block.ahb_read(0x8000), (ERROR, 0))
    check("SRAM 10", block.ahb_read(0x6800), (ERROR, 0))
    check("SRAM 10 low half", block.ahb_write(0x6800, 1), ERROR)
    check("write INFO", block.ahb_write(INFO, 0), ERROR)
    check("write SWAP_STATUS", block.ahb_write(SWAP_STATUS, 0), ERROR)
    check("write SAMPLE_INDEX", block.ahb_write(SAMPLE_INDEX, 0), ERROR)

    group("CORE_RESET")
    check("swap refused while sticky", block.swap(0, 5, 100), ERROR)
    check("result untouched", block.ahb_read(SWAP_STATUS), (OKAY, 0))
    check("clear", block.ahb_write(STATUS, 1), OKAY)
    check("cleared", block.ahb_read(STATUS), (OKAY, 0))

    group("SRAM window")
    check("load bank 0 set 5", set(block.write_set(0, 5, ws)), {OKAY})
    check("read SRAM 4 low", block.ahb_read(0x5000 | 5 << 3), (OKAY, 0x0000FFFE))
    check("read SRAM 4 high", block.ahb_read(0x5000 | 5 << 3 | 4), (OKAY, 0x12340000))
    check("never written", block.ahb_read(sram_address(2, 1, 9, 0)), (OKAY, None))
    block.ahb_write(sram_address(3, 1, 1, 0), 0xCAFE0001)
    block.ahb_write(sram_address(4, 1, 2, 1), 0x00000002)
    check("held low half goes to the next high half", block.ahb_read(sram_address(4, 1, 2, 0)), (OKAY, 0xCAFE0001))

    group("swap acceptance")
    check("lead 3", block.swap(0, 5, 3), ERROR)
    check("result lead", block.ahb_read(SWAP_STATUS)[1] >> 16, LEAD_OUT_OF_RANGE)
    check("lead 15", block.swap(0, 5, 15), ERROR)
    check("lead 2^31", block.swap(0, 5, 1 << 31), ERROR)
    check("target passed", block.swap(0, 5, -1), ERROR)
    check("nothing pending", block.ahb_read(SWAP_STATUS)[1] & 1, 0)
    check("lead 16", block.swap(0, 5, 16), OKAY)
    check("pending status", block.ahb_read(SWAP_STATUS), (OKAY, 0x00000501))
    check("second swap", block.swap(1, 7, 1000), ERROR)
    check("pending result", block.ahb_read(SWAP_STATUS), (OKAY, 0x00020501))
    check("activation write while pending", block.ahb_write(ACT_BASE[0] + ACT_BREAK, 1), ERROR)
    check("pending bank locked", block.ahb_write(sram_address(0, 0, 6, 1), 0), ERROR)
    check("other bank open", block.ahb_write(sram_address(0, 1, 6, 1), 0), OKAY)

    group("swap at its target")
    outputs = [block.clock(True, 1000, 0) for _ in range(40)]
    outputs += [block.clock() for _ in range(LATENCY + 1)]
    valid = [n for n, out in enumerate(outputs) if out.dac_valid]
    check("latency", valid[0], 15)
    check("samples out", len(valid), 40)
    check("before target", [(outputs[LATENCY + n].dac_i, outputs[LATENCY + n].dac_q) for n in (14, 15)],
          [(1000, 0), (1000, 0)])
    check("from target", [(outputs[LATENCY + n].dac_i, outputs[LATENCY + n].dac_q) for n in (16, 17, 39)],
          [(1064, -128)] * 3)
    check("tap one cycle later", outputs[LATENCY + 17][3:8], (True, 1000, 0, 1064, -128))
    check("active bank 0", block.ahb_read(SWAP_STATUS), (OKAY, 0x00020502))
    check("active bank locked", block.ahb_write(sram_address(0, 0, 6, 1), 0), ERROR)

    group("swap settling")
    block.swap(1, 9, block.sample_index + 16)
    pending = []
    for _ in range(16 + SWAP_SETTLE + 2):
        block.clock(True, 0, 0)
        pending.append(block.ahb_read(SWAP_STATUS)[1] & 1)
    check("pending until the output layer loads", pending.index(0), 28)
    check("unknown set gives unknown output", [block.clock().dac_i for _ in range(LATENCY)][-1], None)

    group("blank")
    block = Dpd()
    block.reset()
    outputs = [block.clock(True, 7, -7, dac_blank=(n == 20)) for n in range(LATENCY + 10)]
    outputs += [block.clock() for _ in range(3)]
    check("blank zeroes the next two edges", [(o.dac_valid, o.dac_i) for o in outputs[20:24]],
          [(True, 7), (True, 0), (True, 0), (True, 7)])
    check("tap of a blanked sample", outputs[22][3:8], (False, 7, -7, 0, 0))
    check("tap of the guard sample", outputs[23][3:8], (False, 7, -7, 0, 0))
    check("tap after the guard", outputs[24][3:8], (True, 7, -7, 7, -7))
    block = Dpd()
    block.reset()
    pattern = [n in (20, 22, 25, 26) for n in range(LATENCY + 15)]
    outputs = [block.clock(True, 7, -7, dac_blank=level) for level in pattern]
    check("one-cycle gap stays zero, two-cycle gap lets one sample out",
          [o.dac_i for o in outputs[20:30]], [7, 0, 0, 0, 0, 7, 0, 0, 0, 7])
    for n in range(16):
        block.clock(rst_core_n=False, dac_blank=(n == 14))
    check("blank registers kept through a core reset", (block.blank, block.guard), (False, True))

    group("core reset")
    block = Dpd()
    block.reset()
    block.ahb_write(STATUS, 1)
    block.write_set(1, 2, ws)
    block.swap(1, 2, 1000)
    for _ in range(20):
        block.clock(True, 1, 1)
    block.clock(rst_core_n=False)
    check("refused in reset", block.ahb_read(SAMPLE_INDEX), (ERROR, 0))
    outputs = [block.clock(True, 5, 5, rst_core_n=False) for _ in range(15)]
    check("outputs zero from R0 + 2", [o.dac_valid for o in outputs[:3]], [True, False, False])
    block.clock(True, 5, 5)
    check("first edge R refused", block.ahb_read(SAMPLE_INDEX), (ERROR, 0))
    block.clock(True, 5, 5)
    check("R + 2 served", block.ahb_read(SWAP_STATUS), (OKAY, 0))
    check("sticky set", block.ahb_read(STATUS), (OKAY, 1))
    check("SRAM kept", block.ahb_read(sram_address(0, 1, 2, 0)), (OKAY, 0x40))
    outputs = [block.clock(True, 300 + n, 0) for n in range(LATENCY + 1)]
    check("first sample after reset", (outputs[LATENCY].index, outputs[LATENCY].dac_i), (0, 300))

    group("clk_fab reset")
    block.ahb_write(STATUS, 1)
    block.ahb_write(SWAP_TARGET, 0x55)
    block.swap(1, 2, block.sample_index + 100)
    block.fab_reset()
    check("swap kept", block.ahb_read(SWAP_STATUS)[1] & 0xF, 0b1001)
    check("sticky set", block.ahb_read(STATUS), (OKAY, 1))
    check("target cleared", block.ahb_read(SWAP_TARGET), (OKAY, 0))
    check("swap refused", block.swap(0, 1, block.sample_index + 500), ERROR)

    group("sample index wrap")
    block = Dpd()
    block.reset()
    block.ahb_write(STATUS, 1)
    block.write_set(0, 1, ws)
    block.sample_index = INDEX_MODULUS - 5
    check("target across the wrap", block.swap(0, 1, 12), OKAY)
    outputs = [block.clock(True, 1000, 0) for _ in range(LATENCY + 18)]
    check("lands at index 12", [(o.index, o.dac_i) for o in outputs[LATENCY + 16:LATENCY + 18]],
          [(11, 1000), (12, 1000 + 64)])

    group("event files")
    preamble = ["write 0x0004 0x1"] + [f"write 0x{sram_address(sram, 0, 3, half):04x} 0x{word >> 32 * half & MASK32:x}"
                                       for sram, word in enumerate(_example_set().words()) for half in (0, 1)]
    swap = ["write 0x0008 0x20", "write 0x000c 0x3"]
    lead_start = 23 * WRITE_CYCLES + WINDOW_MARGIN + 1

    def refusal(lines):
        try:
            run_events(*read_events(lines))
        except EventError as error:
            return str(error)
        return None

    lines = preamble + swap + [f"gap {lead_start}"] + ["sample 1000 0"] * 40
    ports, responses, swaps = run_events(*read_events(lines))
    capture = lead_start + 32
    check("swap result", [(result, target, cycle) for _, result, target, cycle in swaps], [("accepted", 32, capture)])
    check("last deadline", responses[-1][2], 23 * WRITE_CYCLES)
    check("sample 31 unchanged", (ports[capture - 1 + LATENCY].dac_i, ports[capture - 1 + LATENCY].dac_q), (1000, 0))
    check("sample 32 corrected", (ports[capture + LATENCY].dac_i, ports[capture + LATENCY].dac_q), (1064, -128))
    check("tap of sample 32", tuple(ports[capture + LATENCY + 1][3:8]), (True, 1000, 0, 1064, -128))
    check("run length", len(ports), lead_start + 40 + DRAIN)
    check("lead uncertain", "accepted for some sample indices" in str(refusal(
        preamble + swap + [f"gap {lead_start - 20}"] + ["sample 1000 0"] * 40)), True)
    check("lead short throughout", run_events(*read_events(
        preamble + ["write 0x0008 0x5", "write 0x000c 0x3", "gap 100"] + ["sample 1000 0"] * 800))[2][0][1], "lead")
    check("write while the swap completes", "completes at cycles" in str(refusal(
        preamble + swap + [f"gap {lead_start}"] + ["sample 1000 0"] * 36 + ["write 0x0020 0x1"] + ["sample 1000 0"] * 40)),
          True)
    check("write after the swap completes", refusal(
        preamble + swap + [f"gap {lead_start}"] + ["sample 1000 0"] * 60 + ["write 0x0020 0x1", "gap 40"]), None)
    check("unwritten set", "has not all written" in str(refusal(
        ["write 0x0004 0x1", "write 0x0008 0x40", "write 0x000c 0x9", "gap 200"])), True)
    check("deadline beyond the run", "beyond the run" in str(refusal(["write 0x0004 0x1", "gap 10"])), True)
    check("decimal address", "hexadecimal" in str(refusal(["write 4 1"])), True)
    check("sample range", "outside" in str(refusal(["sample 32768 0"])), True)

    failed = sum(not ok for _, ok in checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(
        description="Coromandel-DPD bit-exact model",
        epilog="'python3 model/dpd_model.py run --help' describes the event file and the output.")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-worked values")
    commands = parser.add_subparsers(dest="command")
    run = commands.add_parser("run", formatter_class=argparse.RawDescriptionHelpFormatter,
                              help="turn an event file into the expected DAC and tap samples",
                              description="Turn an event file of input samples and AHB writes into the expected "
                                          "DAC and tap samples, one line per clk_core cycle.\n\n" + EVENT_FORMAT)
    run.add_argument("events", help="event file")
    run.add_argument("--out", required=True, help="output file")
    run.add_argument("--hidden", type=int, choices=(3, 4), default=H, help="neurons per hidden layer")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if args.command == "run":
        return run_command(args.events, args.out, args.hidden)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
