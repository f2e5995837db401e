#!/usr/bin/env python3
import argparse
import sys

import numpy as np

LANES = 16
ACC_BITS = 40
SUM_BITS = 44
DATA_BITS = 16
EXP_MAX = ACC_BITS - 1
SCALER_SHIFT = ACC_BITS - DATA_BITS
COEF_DEPTH = 256
RING_GROUPS = 128
RESULT_ADDRESS = 127
MAX_TAPS = 256
MIN_BLOCK_CYCLES = 16

KIND_FIR = 1
KIND_SUM = 2

# register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_SCRATCH = 0x008
ADDR_CTRL = 0x010
ADDR_BEXP = 0x014
ADDR_ERROR = 0x018
ADDR_COEF0 = 0x800
ADDR_COEF1 = 0xC00
ID_VALUE = 0x50560001

# window operations
WIN_HOLD = 0
WIN_ALIGNED = 1
WIN_SLIDING = 2
WIN_SHIFT = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# formats

def pack_samples(pairs):
    word = 0
    for lane, (i, q) in enumerate(pairs):
        word |= unsigned(i, 16) << (32 * lane)
        word |= unsigned(q, 16) << (32 * lane + 16)
    return word


def unpack_samples(word):
    return [(signed(word >> (32 * lane), 16), signed(word >> (32 * lane + 16), 16)) for lane in range(4)]


def pack_coef(coef_i, coef_q, scale):
    return unsigned(coef_i, 12) | unsigned(coef_q, 12) << 12 | (scale & 0xFF) << 24


def unpack_coef(word):
    return signed(word, 12), signed(word >> 12, 12), (word >> 24) & 0xF


def pack_op(kind, taps, base, blocks, mask, tag):
    assert 1 <= taps <= MAX_TAPS and 1 <= blocks <= 65536
    return ((kind & 3) | (taps - 1) << 2 | (base & 0xFF) << 10 | (blocks - 1) << 18
            | (mask & 0xFFFF) << 34 | (tag & 0xFF) << 50)


def unpack_op(word):
    return {
        "kind": word & 3,
        "taps": ((word >> 2) & 0xFF) + 1,
        "base": (word >> 10) & 0xFF,
        "blocks": ((word >> 18) & 0xFFFF) + 1,
        "mask": (word >> 34) & 0xFFFF,
        "tag": (word >> 50) & 0xFF,
    }


def pack_header(exponent, mode, block, tag):
    return (exponent & 0x3F) | (mode & 1) << 8 | (block & 0xFFFF) << 16 | (tag & 0xFF) << 32


# arithmetic

def product(x_i, x_q, coef_i, coef_q, scale):
    real = x_i * coef_i - x_q * coef_q
    imag = x_i * coef_q + x_q * coef_i
    return real >> scale, imag >> scale


def wrap_accumulator(value):
    return signed(int(value), ACC_BITS)


def redundant_sign_bits(value):
    value = unsigned(value, ACC_BITS)
    top = value >> (ACC_BITS - 1)
    count = 0
    for bit in range(ACC_BITS - 1, -1, -1):
        if (value >> bit) & 1 != top:
            break
        count += 1
    return count - 1


def block_exponent(acc_i, acc_q, mask):
    exponent = EXP_MAX
    for lane in range(LANES):
        if (mask >> lane) & 1:
            exponent = min(exponent, redundant_sign_bits(acc_i[lane]), redundant_sign_bits(acc_q[lane]))
    return exponent


# the scaler's rounding rule: half to even
def round_scaled(value, shift):
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        return floor + 1
    return floor


# the scaler's saturation: symmetric, so that every result can be negated
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def scale_output(acc, exponent):
    return saturate(round_scaled(acc << exponent, SCALER_SHIFT), DATA_BITS)


# direct FIR formula

class SampleStream:
    def __init__(self):
        self.i = []
        self.q = []

    def __len__(self):
        return len(self.i)

    def append_word(self, word):
        for i, q in unpack_samples(word):
            self.i.append(i)
            self.q.append(q)

    def group(self, index):
        first = 16 * index
        if first < 0:
            return np.zeros(16, np.int64), np.zeros(16, np.int64)
        if first + 16 > len(self.i):
            raise ValueError(f"sample group {index} is not complete")
        return (np.array(self.i[first:first + 16], np.int64), np.array(self.q[first:first + 16], np.int64))

    def window(self, start, count):
        i = np.zeros(count, np.int64)
        q = np.zeros(count, np.int64)
        for n in range(count):
            index = start + n
            if 0 <= index < len(self.i):
                i[n] = self.i[index]
                q[n] = self.q[index]
            elif index >= len(self.i):
                raise ValueError(f"sample {index} not received")
        return i, q


def fir_direct(stream, coefs, block, taps):
    acc_i = np.zeros(LANES, np.int64)
    acc_q = np.zeros(LANES, np.int64)
    for k in range(taps):
        coef_i, coef_q, scale = coefs[k]
        x_i, x_q = stream.window(16 * block - k, LANES)
        real = x_i * coef_i - x_q * coef_q
        imag = x_i * coef_q + x_q * coef_i
        acc_i += real >> scale
        acc_q += imag >> scale
    return [wrap_accumulator(v) for v in acc_i], [wrap_accumulator(v) for v in acc_q]


# sliding-window schedule, step by step

def ring_location(group):
    group %= RING_GROUPS
    return group & 1, group >> 1


class SlidingSchedule:
    def __init__(self, perturb_tap=None):
        self.perturb_tap = perturb_tap
        self.clear()

    def clear(self):
        self.rf = np.zeros((2, 128, LANES, 2), np.int64)
        self.w0 = np.zeros((LANES, 2), np.int64)
        self.w1 = np.zeros((LANES, 2), np.int64)
        self.win_wrap = np.zeros(2, np.int64)
        self.written_groups = 0
        self.result_slot = 0

    def write_groups(self, stream, upto):
        while self.written_groups < upto and 16 * (self.written_groups + 1) <= len(stream):
            bank, address = ring_location(self.written_groups)
            group_i, group_q = stream.group(self.written_groups)
            self.rf[bank, address, :, 0] = group_i
            self.rf[bank, address, :, 1] = group_q
            self.written_groups += 1

    def window_step(self, win_op, address0, address1, swap):
        if win_op == WIN_HOLD:
            return
        if win_op in (WIN_ALIGNED, WIN_SLIDING):
            bank_a, bank_b = (1, 0) if swap else (0, 1)
            address_a, address_b = (address1, address0) if swap else (address0, address1)
            data_a = self.rf[bank_a, address_a].copy()
            data_b = self.rf[bank_b, address_b].copy()
            self.w0 = data_a
            if win_op == WIN_ALIGNED:
                self.w1 = data_b
            else:
                self.win_wrap = data_b[LANES - 1].copy()
                self.w1 = np.vstack([np.zeros((1, 2), np.int64), data_b[:LANES - 1]])
            return
        wrap_in = self.win_wrap.copy()
        self.win_wrap = self.w1[LANES - 1].copy()
        self.w0 = np.vstack([wrap_in[np.newaxis, :], self.w0[:LANES - 1]])
        self.w1 = np.vstack([np.zeros((1, 2), np.int64), self.w1[:LANES - 1]])

    def run_block(self, stream, coefs, block, taps, holds=()):
        self.write_groups(stream, block + 5)
        if self.written_groups <= block:
            raise ValueError(f"sample group {block} is not complete")
        acc_i = np.zeros(LANES, np.int64)
        acc_q = np.zeros(LANES, np.int64)
        for k in range(taps):
            for _ in range(holds.count(k) if holds else 0):
                self.window_step(WIN_HOLD, 0, 0, 0)
            if k % 16 == 0:
                group = block - k // 16
                bank_w0, address_w0 = ring_location(group)
                _, address_w1 = ring_location(group - 1)
                swap = bank_w0 == 1
                address0, address1 = (address_w1, address_w0) if swap else (address_w0, address_w1)
                self.window_step(WIN_SLIDING, address0, address1, swap)
            else:
                self.window_step(WIN_SHIFT, 0, 0, 0)
            coef_i, coef_q, scale = coefs[k]
            if self.perturb_tap == k:
                coef_i += 1
            x_i = self.w0[:, 0]
            x_q = self.w0[:, 1]
            acc_i += (x_i * coef_i - x_q * coef_q) >> scale
            acc_q += (x_i * coef_q + x_q * coef_i) >> scale
        return [wrap_accumulator(v) for v in acc_i], [wrap_accumulator(v) for v in acc_q]

    def write_result(self, outputs, mask):
        slot = self.result_slot
        for lane in range(LANES):
            if (mask >> lane) & 1:
                self.rf[slot, RESULT_ADDRESS, lane] = outputs[lane]
        self.result_slot ^= 1
        return slot

    def read_result(self, slot, mask):
        data = self.rf[slot, RESULT_ADDRESS]
        return [(int(data[lane, 0]), int(data[lane, 1])) if (mask >> lane) & 1 else (0, 0) for lane in range(LANES)]


# cluster

class Cluster:
    def __init__(self, engine="schedule", perturb_tap=None, holds=None):
        self.engine = engine
        self.schedule = SlidingSchedule(perturb_tap)
        self.holds = holds
        self.coef = [[None] * COEF_DEPTH, [None] * COEF_DEPTH]
        self.scratch = 0
        self.status_core_reset = False
        self.error_opcode = False
        self.core_reset(alone=False)

    def core_reset(self, alone=True):
        self.stream = SampleStream()
        self.schedule.clear()
        self.block = 0
        self.active = 0
        self.swap_pending = False
        self.bexp_exponent = 0
        self.results = []
        if alone:
            self.status_core_reset = True

    def apb_reset(self):
        self.scratch = 0
        self.status_core_reset = False

    def common_reset(self):
        self.apb_reset()
        self.core_reset()
        self.error_opcode = False

    def push_samples(self, words):
        for word in words:
            self.stream.append_word(word)

    # coefficient bank swap, requested in CTRL
    def request_swap(self, running):
        if running:
            self.swap_pending = True
        else:
            self.active ^= 1
            self.swap_pending = False

    def finish_operations(self):
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False

    def coefficients(self, base, taps):
        words = [self.coef[self.active][(base + k) % COEF_DEPTH] for k in range(taps)]
        if any(word is None for word in words):
            raise ValueError("operation reads a coefficient word that was never written")
        return [unpack_coef(word) for word in words]

    def accumulate(self, coefs, taps):
        if self.engine == "direct":
            return fir_direct(self.stream, coefs, self.block, taps)
        return self.schedule.run_block(self.stream, coefs, self.block, taps, self.holds(self.block, taps) if self.holds else ())

    def issue(self, op_word):
        op = unpack_op(op_word)
        if op["kind"] not in (KIND_FIR, KIND_SUM):
            self.error_opcode = True
            return []
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False
        coefs = self.coefficients(op["base"], op["taps"])
        words = []
        for _ in range(op["blocks"]):
            words += self.run_block(op, coefs)
        return words

    def run_block(self, op, coefs):
        mask = op["mask"]
        acc_i, acc_q = self.accumulate(coefs, op["taps"])
        exponent = block_exponent(acc_i, acc_q, mask)
        outputs = [(scale_output(acc_i[lane], exponent), scale_output(acc_q[lane], exponent)) for lane in range(LANES)]
        slot = self.schedule.write_result(outputs, mask)
        if op["kind"] == KIND_FIR:
            lanes = self.schedule.read_result(slot, mask)
            data = [pack_samples(lanes[4 * w:4 * w + 4]) for w in range(4)]
            mode = 0
        else:
            sum_i = sum(acc_i[lane] for lane in range(LANES) if (mask >> lane) & 1)
            sum_q = sum(acc_q[lane] for lane in range(LANES) if (mask >> lane) & 1)
            data = [unsigned(signed(sum_i, SUM_BITS), 64) | unsigned(signed(sum_q, SUM_BITS), 64) << 64]
            mode = 1
        header = pack_header(exponent, mode, self.block, op["tag"])
        self.bexp_exponent = exponent
        self.block += 1
        words = [header] + data
        self.results += words
        return words

    # APB registers; returns (pslverr, read data)
    def apb(self, address, write=False, data=0, core_in_reset=False):
        address &= 0xFFC
        if address == ADDR_ID:
            return 0, 0 if write else ID_VALUE
        if address == ADDR_STATUS:
            if write and data & 1:
                self.status_core_reset = False
            return 0, 0 if write else int(self.status_core_reset) | int(core_in_reset) << 1
        if address == ADDR_SCRATCH:
            if write:
                self.scratch = data & 0xFFFFFFFF
                return 0, 0
            return 0, self.scratch
        core_side = address in (ADDR_CTRL, ADDR_BEXP, ADDR_ERROR) or address >= ADDR_COEF0
        if not core_side:
            return 1, 0
        if core_in_reset:
            return 1, 0
        if address == ADDR_CTRL:
            if write:
                if data & 1:
                    raise ValueError("swap requests go through request_swap")
                return 0, 0
            return 0, int(self.swap_pending) | self.active << 4
        if address == ADDR_BEXP:
            return 0, 0 if write else self.bexp_exponent | (self.block & 0xFFFF) << 16
        if address == ADDR_ERROR:
            if write and data & 1:
                self.error_opcode = False
            return 0, 0 if write else int(self.error_opcode)
        bank = 1 if address >= ADDR_COEF1 else 0
        index = (address >> 2) & 0xFF
        if bank == self.active:
            return 1, 0
        if write:
            self.coef[bank][index] = data & 0xFFFFFFFF
            return 0, 0
        word = self.coef[bank][index]
        if word is None:
            raise ValueError(f"read of coefficient word {bank}:{index} that was never written")
        return 0, word


# self-test

def random_samples(generator, groups, amplitude=32767):
    words = []
    for _ in range(4 * groups):
        pairs = [(int(generator.integers(-amplitude - 1, amplitude + 1)), int(generator.integers(-amplitude - 1, amplitude + 1))) for _ in range(4)]
        words.append(pack_samples(pairs))
    return words


def random_coefficients(generator, count, max_scale=15):
    return [pack_coef(int(generator.integers(-2048, 2048)), int(generator.integers(-2048, 2048)), int(generator.integers(0, max_scale + 1))) for _ in range(count)]


def load_bank(cluster, bank, words, base=0):
    for offset, word in enumerate(words):
        cluster.coef[bank][(base + offset) % COEF_DEPTH] = word


def compare_engines(perturb_tap, failures):
    generator = np.random.default_rng(20240611)

    def holds(block, taps):
        return [int(k) for k in generator.integers(0, taps, size=int(generator.integers(0, 4)))]

    direct = Cluster("direct")
    schedule = Cluster("schedule", perturb_tap=perturb_tap, holds=holds)
    coefs = random_coefficients(generator, COEF_DEPTH)
    for cluster in (direct, schedule):
        load_bank(cluster, 0, coefs)

    # blocks 0 to 13 of a 160-tap filter, the last four with full history, then odd tap counts
    plan = [(KIND_FIR, 160, 0, 14, 0xFFFF)]
    for taps in (1, 3, 5, 7, 15, 17, 31, 33, 99, 159, 161, 255, 256, 16):
        plan.append((KIND_FIR, taps, int(generator.integers(0, 256)), 2, 0xFFFF))
    plan.append((KIND_SUM, 160, 17, 2, 0xFFFF))
    plan.append((KIND_FIR, 77, 200, 2, 0x5A3C))
    # carry the ring past its 128 groups
    plan.append((KIND_FIR, 3, 9, 100, 0xFFFF))
    plan.append((KIND_FIR, 256, 250, 3, 0xFFFF))
    plan.append((KIND_SUM, 201, 3, 2, 0x0F0F))

    total_blocks = sum(entry[3] for entry in plan)
    words = random_samples(generator, total_blocks)
    for cluster in (direct, schedule):
        cluster.push_samples(words)

    for kind, taps, base, blocks, mask in plan:
        op = pack_op(kind, taps, base, blocks, mask, taps & 0xFF)
        first = direct.block
        expected = direct.issue(op)
        seen = schedule.issue(op)
        if expected != seen:
            failures.append(f"engines differ for kind {kind}, {taps} taps, blocks {first} to {direct.block - 1}")
    return direct.block


def check_arithmetic(failures):
    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: {seen} (expected {wanted})")

    expect("rsb(0)", redundant_sign_bits(0), 39)
    expect("rsb(-1)", redundant_sign_bits(-1), 39)
    expect("rsb(1)", redundant_sign_bits(1), 38)
    expect("rsb(2^38)", redundant_sign_bits(1 << 38), 0)
    expect("rsb(-2^39)", redundant_sign_bits(-(1 << 39)), 0)
    expect("rsb(-2^38)", redundant_sign_bits(-(1 << 38)), 1)
    expect("round half to even", scale_output(1 << 23, 0), 0)
    expect("round half to even up", scale_output(3 << 23, 0), 2)
    expect("round above half", scale_output((1 << 23) + 1, 0), 1)
    expect("round below half", scale_output((1 << 23) - 1, 0), 0)
    expect("round negative half", scale_output(-(1 << 23), 0), 0)
    expect("round negative half to even", scale_output(-(3 << 23), 0), -2)
    expect("round negative odd half", scale_output(-(5 << 23), 0), -2)
    expect("round negative", scale_output(-(1 << 23) - 1, 0), -1)
    expect("round half after shift", scale_output(245, 23), 122)
    expect("round odd half after shift", scale_output(247, 23), 124)
    expect("saturate", scale_output((1 << 39) - 1, 0), 32767)
    expect("saturate half", scale_output(65535, 23), 32767)
    expect("positive overflow", scale_output(1 << 39, 0), 32767)
    expect("negative half at the limit", scale_output(-65535, 23), -32767)
    expect("most negative", scale_output(-(1 << 39), 0), -32767)
    expect("most negative after shift", scale_output(-(1 << 25), 14), -32767)
    expect("most negative at exponent 39", scale_output(-1, 39), -32767)
    expect("rounds down to the limit", scale_output(-(1 << 39) + 1, 0), -32767)
    expect("negative overflow", scale_output(-(1 << 40), 0), -32767)
    expect("negative overflow by one", scale_output(-(1 << 39) - (1 << 24), 0), -32767)
    expect("one above the limit", scale_output(-(32767 << 24), 0), -32767)
    expect("rounds up from the limit", scale_output(-(1 << 39) + (1 << 23) + 1, 0), -32767)
    expect("two above the limit", scale_output(-(32766 << 24), 0), -32766)
    expect("exponent shift", scale_output(1000, 20), 62)
    expect("arithmetic shift", product(-3, 0, 1, 1, 1), (-2, -2))

    # two taps of 1024 with scales 0 and 3 on a constant input of 1000
    cluster = Cluster("schedule")
    load_bank(cluster, 0, [pack_coef(1024, 0, 0), pack_coef(1024, 0, 3)])
    cluster.push_samples([pack_samples([(1000, 0)] * 4)] * 8)
    words = cluster.issue(pack_op(KIND_SUM, 2, 0, 2, 1 << 5, 0))
    expect("mixed scale sum", signed(words[3], 64), 1152000)

    # a tap of 1024 on -32768 gives -2^25 in every lane, which FIR results saturate and sums keep
    cluster = Cluster("schedule")
    load_bank(cluster, 0, [pack_coef(1024, 0, 0)])
    cluster.push_samples([pack_samples([(-32768, -32768)] * 4)] * 8)
    words = cluster.issue(pack_op(KIND_FIR, 1, 0, 1, 0xFFFF, 0))
    expect("most negative block exponent", words[0] & 0x3F, 14)
    expect("most negative results", [pair for word in words[1:] for pair in unpack_samples(word)], [(-32767, -32767)] * 16)
    words = cluster.issue(pack_op(KIND_SUM, 1, 0, 1, 0xFFFF, 0))
    expect("most negative sum", (signed(words[1], 64), signed(words[1] >> 64, 64)), (-(1 << 29), -(1 << 29)))


def self_test(perturb_tap):
    failures = []
    check_arithmetic(failures)
    blocks = compare_engines(perturb_tap, failures)
    for failure in failures:
        print("mismatch:", failure)
    if failures:
        print(f"SELF-TEST FAIL {len(failures)} mismatches")
        return 1
    print(f"SELF-TEST PASS sliding schedule equals direct FIR over {blocks} blocks")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pathein-VPU reference model")
    parser.add_argument("--self-test", action="store_true", help="compare the sliding schedule with the direct FIR")
    parser.add_argument("--perturb-tap", type=int, default=None, metavar="K",
                        help="add one to the coefficient of step K in the schedule (the self-test must then fail)")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.perturb_tap)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
