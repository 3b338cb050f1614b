#!/usr/bin/env python3
# ============================================================================
# kvc_model.py
# Reference model of the paged FP8 key-value cache
# ============================================================================

import argparse
import bisect
import os
import random
import sys


# ============================================================================
# Sizes
# ============================================================================

GROUP_ELEMENTS    = 32
GROUPS_PER_TOKEN  = 8
TOKENS_PER_PAGE   = 16
LOGICAL_PAGES     = 16
SEQUENCES         = 64
MACRO_WORDS       = 256
SCALE_WORD_BYTES  = 8
DMA_DATA_BEATS    = 128
DMA_BEATS         = 132
SATURATION        = 448
SCALE_NAN         = 0xFF
FP8_NAN           = 0x7F
BF16_NAN          = 0x7FC0
BF16_POS_INF      = 0x7F80
BF16_NEG_INF      = 0xFF80
IDENTITY_UPPER    = 0x4B5601

REG_ID            = 0x400
REG_ERROR_FLAGS   = 0x404
REG_DROPPED       = 0x408
REG_READ_ERRORS   = 0x40C
REG_DMA_ERRORS    = 0x410
REG_WRITE_HOLDS   = 0x414
COUNTER_MAX       = 0xFFFFFFFF

FLAG_WRITE_DROPPED = 1 << 0
FLAG_READ_ERROR    = 1 << 1
FLAG_DMA_ERROR     = 1 << 2
FLAG_TABLE_REFUSED = 1 << 3


# ============================================================================
# Numerics
# ============================================================================

def bf16_fields(code):
    return (code >> 15) & 1, (code >> 7) & 0xFF, code & 0x7F


def bf16_magnitude(code):
    """Exact magnitude as (integer, power of two) of a finite BF16 code."""
    _, exponent, mantissa = bf16_fields(code)
    if exponent == 0:
        return mantissa, -133
    return 128 + mantissa, exponent - 134


def round_shift(value, shift):
    """value / 2**shift rounded to nearest even, value >= 0."""
    if shift <= 0:
        return value << -shift
    quotient  = value >> shift
    remainder = value - (quotient << shift)
    half      = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def encode_e4m3(integer, power, sign):
    """Round integer * 2**power to E4M3 by nearest even, saturating at 448."""
    if integer == 0:
        return sign << 7

    # exponent of the leading one, then the quantum of that binade
    leading = integer.bit_length() - 1 + power
    if leading < -6:
        quantum = -9
    else:
        quantum = leading - 3
    steps = round_shift(integer, quantum - power)

    # steps counts units of 2**quantum and may carry into the next binade
    if steps == 0:
        return sign << 7
    leading = steps.bit_length() - 1 + quantum
    if leading < -6:
        return (sign << 7) | steps
    exponent = leading + 7
    mantissa = ((steps << 3) >> (steps.bit_length() - 1)) - 8
    if exponent > 15 or (exponent == 15 and mantissa > 6):
        exponent = 15
        mantissa = 6
    return (sign << 7) | (exponent << 3) | mantissa


def quantize_group(elements):
    """32 BF16 codes to (scale byte, 32 E4M3 codes)."""
    assert len(elements) == GROUP_ELEMENTS
    exponents = [bf16_fields(code)[1] for code in elements]
    if max(exponents) == 255:
        return SCALE_NAN, [FP8_NAN] * GROUP_ELEMENTS

    emax  = max(exponents)
    scale = emax - 8 if emax >= 8 else 0
    codes = []
    for code in elements:
        sign              = code >> 15
        integer, power    = bf16_magnitude(code)
        codes.append(encode_e4m3(integer, power + 127 - scale, sign))
    return scale, codes


def e4m3_magnitude(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return mantissa, -9
    return 8 + mantissa, exponent - 10


def encode_bf16(integer, power, sign):
    """integer * 2**power to BF16: exact when normal, Inf above, RNE below."""
    if integer == 0:
        return sign << 15
    leading = integer.bit_length() - 1 + power
    if leading > 127:
        return BF16_NEG_INF if sign else BF16_POS_INF
    if leading >= -126:
        steps = round_shift(integer, leading - 7 - power)
        assert steps < 256, "rescale result is never inexact in the normal range"
        return (sign << 15) | ((leading + 127) << 7) | (steps - 128)

    # subnormal, quantum 2**-133, may round up to the smallest normal
    steps = round_shift(integer, -133 - power)
    return (sign << 15) | steps


def rescale_byte(code, scale):
    if scale == SCALE_NAN:
        return BF16_NAN
    if code & 0x7F == FP8_NAN:
        return BF16_NAN
    sign           = code >> 7
    integer, power = e4m3_magnitude(code)
    return encode_bf16(integer, power + scale - 127, sign)


def rescale_group(codes, scale):
    return [rescale_byte(code, scale) for code in codes]


# ============================================================================
# Addressing
# ============================================================================

def physical_pages(num_banks):
    return 2 * num_banks


def bank_location(ppage, token, group, num_banks):
    """(bank, word) of one group per the bank mapping."""
    slot = TOKENS_PER_PAGE * ppage + token
    if group < num_banks:
        return group, slot
    spare   = 8 - num_banks
    quotient = num_banks // spare
    bank    = (ppage % quotient) * spare + (group - num_banks)
    word    = 32 * num_banks + TOKENS_PER_PAGE * (ppage // quotient) + token
    return bank, word


def scale_location(ppage, token, group):
    """(side-table word, byte) of one group's scale."""
    slot = TOKENS_PER_PAGE * ppage + token
    word = ((slot >> 1) << 1) | (group >> 2)
    byte = ((slot & 1) << 2) | (group & 3)
    return word, byte


def block_table_location(sequence, lpage):
    return (sequence << 2) | (lpage >> 2), lpage & 3


def pack(values, width):
    result = 0
    for index, value in enumerate(values):
        result |= value << (width * index)
    return result


def unpack(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


# ============================================================================
# Transaction-level model
# ============================================================================

class Cache:
    """Requests applied one at a time in acceptance order.

    Every ordering the specification fixes is met by applying each request
    whole, in the order the ports accepted it. Where the specification leaves
    the order free (a read accepted before a write of its group, requests in
    flight across a block table write, a DMA request and a later write of the
    same page), this is one legal outcome, and the ordering rules below give
    all of them.
    """

    def __init__(self, num_banks=6):
        assert 6 <= num_banks <= 8
        self.num_banks   = num_banks
        self.banks       = [[[0] * GROUP_ELEMENTS for _ in range(MACRO_WORDS)] for _ in range(8)]
        self.scales      = [[0] * SCALE_WORD_BYTES for _ in range(MACRO_WORDS)]
        self.block_table = [[0] * 4 for _ in range(MACRO_WORDS)]
        self.core_reset()

    # ------------------------------------------------------------------------
    # resets and counters

    def core_reset(self):
        self.error_flags = 0
        self.counters    = {REG_DROPPED: 0, REG_READ_ERRORS: 0, REG_DMA_ERRORS: 0, REG_WRITE_HOLDS: 0}

    def count(self, register, flag):
        self.error_flags |= flag
        self.counters[register] = min(self.counters[register] + 1, COUNTER_MAX)

    # ------------------------------------------------------------------------
    # translation

    def lookup(self, sequence, lpage):
        word, byte = block_table_location(sequence, lpage)
        entry = self.block_table[word][byte]
        ppage = entry & 0xF
        if entry & 0x80 and ppage < physical_pages(self.num_banks):
            return ppage
        return None

    def split_token(self, token):
        return token >> 4, token & 0xF

    # ------------------------------------------------------------------------
    # write port

    def write(self, sequence, token, group, elements):
        """Returns True when stored, False when dropped as unmapped."""
        lpage, offset = self.split_token(token)
        ppage = self.lookup(sequence, lpage)
        if ppage is None:
            self.count(REG_DROPPED, FLAG_WRITE_DROPPED)
            return False
        scale, codes = quantize_group(elements)
        bank, word   = bank_location(ppage, offset, group, self.num_banks)
        self.banks[bank][word] = codes
        scale_word, scale_byte = scale_location(ppage, offset, group)
        self.scales[scale_word][scale_byte] = scale
        return True

    # ------------------------------------------------------------------------
    # read port

    def read(self, sequence, token, group):
        """Returns (32 BF16 codes, error)."""
        lpage, offset = self.split_token(token)
        ppage = self.lookup(sequence, lpage)
        if ppage is None:
            self.count(REG_READ_ERRORS, FLAG_READ_ERROR)
            return [0] * GROUP_ELEMENTS, True
        bank, word = bank_location(ppage, offset, group, self.num_banks)
        scale_word, scale_byte = scale_location(ppage, offset, group)
        scale = self.scales[scale_word][scale_byte]
        return rescale_group(self.banks[bank][word], scale), False

    # ------------------------------------------------------------------------
    # DMA port

    def dma(self, fill, page, beat, data=0):
        """Returns (256-bit response data, error). A fill answers zero data."""
        if page >= physical_pages(self.num_banks) or beat >= DMA_BEATS:
            self.count(REG_DMA_ERRORS, FLAG_DMA_ERROR)
            return 0, True

        if beat < DMA_DATA_BEATS:
            token = beat >> 3
            group = beat & 7
            bank, word = bank_location(page, token, group, self.num_banks)
            if fill:
                self.banks[bank][word] = unpack(data, 8, GROUP_ELEMENTS)
                return 0, False
            return pack(self.banks[bank][word], 8), False

        first = TOKENS_PER_PAGE * page + 4 * (beat - DMA_DATA_BEATS)
        if fill:
            for index, word_value in enumerate(unpack(data, 64, 4)):
                self.scales[first + index] = unpack(word_value, 8, SCALE_WORD_BYTES)
            return 0, False
        words = [pack(self.scales[first + index], 8) for index in range(4)]
        return pack(words, 64), False

    # ------------------------------------------------------------------------
    # APB register map

    def identity(self):
        return (IDENTITY_UPPER << 8) | self.num_banks

    def apb_write(self, address, value):
        """Returns pslverr."""
        if address & 3:
            return True
        if address < 0x400:
            entries = unpack(value, 8, 4)
            for entry in entries:
                if entry & 0x80 and (entry & 0xF) >= physical_pages(self.num_banks):
                    self.error_flags |= FLAG_TABLE_REFUSED
                    return True
            self.block_table[address >> 2] = entries
            return False
        if address == REG_ERROR_FLAGS:
            self.error_flags &= ~value & 0xF
            return False
        if address in self.counters:
            self.counters[address] = 0
            return False
        return True

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        if address & 3:
            return 0, True
        if address < 0x400:
            return pack(self.block_table[address >> 2], 8), False
        if address == REG_ID:
            return self.identity(), False
        if address == REG_ERROR_FLAGS:
            return self.error_flags, False
        if address in self.counters:
            return self.counters[address], False
        return 0, True

    def map_page(self, sequence, lpage, ppage):
        """Block table write of one entry, keeping its three neighbours."""
        word, byte = block_table_location(sequence, lpage)
        entries = list(self.block_table[word])
        entries[byte] = 0x80 | ppage
        return self.apb_write(word << 2, pack(entries, 8))


# ============================================================================
# Ordering rules
# ============================================================================

# A group accepted on the write port at least this many clk cycles before
# A0 of a core reset keeps its data and scale
RESET_KEEP_CYCLES = 220

OLD_CONTENT = -1


def visible_writes(write_edges, request_edge):
    """Writes of one group that a read or a DMA spill may return.

    write_edges holds the acceptance edge of each write of the group, in
    acceptance order, and request_edge the edge that accepted the request.
    The newest write accepted at or before request_edge must be seen. A
    write accepted later may or may not be, so every later write is a legal
    outcome too. OLD_CONTENT stands for the group before the first write.
    Data and scale always come from one write.
    """
    floor = OLD_CONTENT
    for index, edge in enumerate(write_edges):
        if edge <= request_edge:
            floor = index
    return list(range(floor, len(write_edges)))


def fill_outcomes(write_edges, fill_edge):
    """(data source, scale source) pairs of a group after a DMA fill.

    A write accepted at or before the fill's edge is overwritten. A later
    write may be performed before or after the fill, and the group can then
    hold the data of one and the scale of the other. "fill" names the
    filled content, an integer the write of that index.
    """
    later = [index for index, edge in enumerate(write_edges) if edge > fill_edge]
    if not later:
        return [("fill", "fill")]
    newest = later[-1]
    sources = ["fill", newest]
    return [(data, scale) for data in sources for scale in sources]


def mappings_seen(accepted_after_table_write):
    """Block table entries that a request may use across an APB remap."""
    if accepted_after_table_write:
        return ["new"]
    return ["old", "new"]


def kept_after_core_reset(accept_edge, reset_edge):
    """True when a group accepted at accept_edge survives a core reset whose
    first clk edge sampling rst_n low is reset_edge."""
    return reset_edge - accept_edge >= RESET_KEEP_CYCLES


# ============================================================================
# Corner vectors
# ============================================================================

def bf16(sign, exponent, mantissa):
    return (sign << 15) | (exponent << 7) | mantissa


def bf16_from_value(value):
    """Nearest BF16 code of an exact dyadic value, for building inputs."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    numerator, denominator = abs(value).as_integer_ratio()
    power = -(denominator.bit_length() - 1)
    return encode_bf16(numerator, power, sign)


def quantizer_groups(rng):
    """Groups that reach each numeric corner of the quantizer."""
    groups = []

    def add(elements):
        elements = list(elements)
        assert len(elements) == GROUP_ELEMENTS
        groups.append(elements)

    # zero groups and signed zero
    add([0x0000] * 32)
    add([0x8000] * 32)
    add([0x0000, 0x8000] * 16)

    # ones and simple powers of two
    add([bf16(0, 127, 0)] * 32)
    add([bf16(index & 1, 127 - index % 12, 0) for index in range(32)])

    # ties between E4M3 neighbours in every binade below the maximum
    for top in (120, 127, 133):
        elements = [bf16(0, top, 0)]
        for index in range(31):
            binade   = top - 1 - (index % 10)
            mantissa = (2 * (index % 8) + 1) << 3
            elements.append(bf16(index & 1, binade, mantissa))
        add(elements)

    # values half a step above and below each tie
    for top in (127, 140):
        elements = [bf16(1, top, 0)]
        for index in range(31):
            mantissa = ((2 * (index % 8) + 1) << 3) + (1 if index & 1 else -1) + (1 if index % 8 == 7 else 0)
            mantissa = max(0, min(127, mantissa))
            elements.append(bf16(0, top - 2 - index % 6, mantissa))
        add(elements)

    # saturation at 448 and the values next to it
    for mantissa_top in (0x60, 0x61, 0x67, 0x68, 0x6F, 0x70, 0x77, 0x78, 0x7F):
        elements = [bf16(0, 130, mantissa_top), bf16(1, 130, mantissa_top)]
        elements += [bf16(index & 1, 130, rng.randrange(128)) for index in range(30)]
        add(elements)

    # subnormal E4M3 results and results that round to zero
    for top in (127, 200):
        elements = [bf16(0, top, 0x7F)]
        for index in range(31):
            elements.append(bf16(index & 1, top - 7 - index % 9, rng.randrange(128)))
        add(elements)

    # BF16 subnormal inputs, scale clamped at zero
    add([bf16(index & 1, 0, index * 4 % 128) for index in range(32)])
    add([bf16(0, 0, 0x7F)] + [bf16(1, 0, index) for index in range(31)])
    for emax in range(1, 10):
        elements = [bf16(0, emax, 0x55)]
        elements += [bf16(index & 1, rng.randrange(0, emax + 1), rng.randrange(128)) for index in range(31)]
        add(elements)

    # largest exponents
    add([bf16(0, 254, 0x7F)] + [bf16(index & 1, 254 - index % 9, rng.randrange(128)) for index in range(31)])
    add([bf16(1, 254, 0x00)] * 32)
    add([bf16(0, 246, 0x7F)] + [bf16(0, 254, 0)] + [bf16(0, 240, 0)] * 30)

    # Inf and NaN anywhere in a group
    for position, code in ((0, 0x7F80), (31, 0xFF80), (7, 0x7FC0), (13, 0xFF81), (20, 0x7F81)):
        elements = [bf16(0, 127, rng.randrange(128)) for _ in range(32)]
        elements[position] = code
        add(elements)
    add([0x7F80] * 32)

    # one large element with the rest far below it
    add([bf16(0, 150, 0)] + [bf16(index & 1, 100, index) for index in range(31)])

    # random groups over a wide exponent range
    while len(groups) < 200:
        emax     = rng.choice([1, 5, 8, 9, 10, 64, 120, 126, 127, 128, 200, 250, 254])
        elements = []
        for _ in range(32):
            exponent = max(0, emax - rng.choice([0, 0, 1, 2, 3, 5, 8, 12, 20, 40]))
            elements.append(bf16(rng.randrange(2), exponent, rng.randrange(128)))
        add(elements)
    return groups


def dma_fill_page(rng):
    """One page of raw FP8 groups and scale words for a DMA fill."""
    special = [0x00, 0x80, 0x01, 0x81, 0x07, 0x08, 0x7E, 0xFE, 0x7F, 0xFF, 0x78, 0x38]
    groups  = []
    for beat in range(DMA_DATA_BEATS):
        codes = [special[(beat + index) % len(special)] if index < 12 else rng.randrange(256)
                 for index in range(GROUP_ELEMENTS)]
        groups.append(codes)

    # scale bytes: clamp, underflow, normal, overflow and NaN
    scale_choices = [0, 1, 2, 3, 7, 8, 9, 16, 117, 118, 119, 127, 136, 200, 245, 246, 247, 250, 253, 254, 255]
    scale_words = []
    for word in range(16):
        scale_words.append([scale_choices[(word * 8 + byte) % len(scale_choices)] for byte in range(SCALE_WORD_BYTES)])
    return groups, scale_words


HEADER = "// Generated by python3 model/kvc_model.py --vectors tests/cases; do not edit"


def write_hex(path, layout, words, digits):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for line in layout:
            handle.write("// " + line + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_vectors(directory):
    rng = random.Random(20261220)
    os.makedirs(directory, exist_ok=True)

    # quantizer and read-back of each group
    records = []
    for elements in quantizer_groups(rng):
        scale, codes = quantize_group(elements)
        readback     = rescale_group(codes, scale)
        records.append((pack(elements, 16) << 776) | (scale << 768) | (pack(codes, 8) << 512) | pack(readback, 16))
    write_hex(os.path.join(directory, "quantizer.hex"), [
        "one group a line, 1288 bits, 322 hex digits, most significant first",
        "[1287:776] wr_data BF16 input, element i in bits 16i+15:16i of the field",
        "[775:768]  scale byte",
        "[767:512]  FP8 E4M3 group, byte i in bits 8i+7:8i of the field",
        "[511:0]    rd_rsp_data after write and read back, element i in bits 16i+15:16i",
    ], records, 322)

    # rescale over raw bytes of a DMA-filled page
    groups, scale_words = dma_fill_page(rng)
    beats = [pack(codes, 8) for codes in groups]
    for beat in range(4):
        beats.append(pack([pack(scale_words[4 * beat + index], 8) for index in range(4)], 64))
    write_hex(os.path.join(directory, "dma_fill_page.hex"), [
        "132 DMA fill beats of one page, beat n on line n, 256 bits, 64 hex digits",
        "beats 0 to 127 carry group beat[2:0] of token beat[6:3], byte i in bits 8i+7:8i",
        "beats 128 to 131 carry page scale words 4k to 4k+3, word j in bits 64j+63:64j",
    ], beats, 64)

    reads = []
    for beat in range(DMA_DATA_BEATS):
        token = beat >> 3
        group = beat & 7
        word, byte = scale_location(0, token, group)
        scale = scale_words[word][byte]
        reads.append((scale << 512) | pack(rescale_group(groups[beat], scale), 16))
    write_hex(os.path.join(directory, "dma_fill_reads.hex"), [
        "read-back of the page in dma_fill_page.hex, token t group g on line 8t+g",
        "[519:512] scale byte of the group, [511:0] rd_rsp_data, 130 hex digits",
    ], reads, 130)

    # bank mapping for each bank count
    for num_banks in (6, 7, 8):
        locations = []
        for ppage in range(physical_pages(num_banks)):
            for token in range(TOKENS_PER_PAGE):
                for group in range(GROUPS_PER_TOKEN):
                    bank, word = bank_location(ppage, token, group, num_banks)
                    scale_word, scale_byte = scale_location(ppage, token, group)
                    locations.append((bank << 19) | (word << 11) | (scale_word << 3) | scale_byte)
        write_hex(os.path.join(directory, f"bank_map_nb{num_banks}.hex"), [
            f"NUM_BANKS = {num_banks}, line 128*ppage + 8*token + group, 22 bits, 6 hex digits",
            "[21:19] bank, [18:11] bank word, [10:3] side-table word, [2:0] scale byte",
        ], locations, 6)
    return rng


# ============================================================================
# Self-test
# ============================================================================

def all_e4m3_values():
    values = []
    for code in range(0x7F):
        integer, power = e4m3_magnitude(code)
        values.append((integer * 2.0 ** power, code))
    return values


def nearest_e4m3(value):
    """Independent nearest-code search, ties to the even code."""
    sign      = 1 if value < 0 or (value == 0 and str(value).startswith("-")) else 0
    magnitude = abs(value)
    best      = None
    for candidate, code in all_e4m3_values():
        if code == 0x7F:
            continue
        distance = abs(candidate - magnitude)
        key      = (distance, code & 1)
        if best is None or key < best[0]:
            best = (key, code)
    return (sign << 7) | best[1]


BF16_FINITE = None


def nearest_bf16(value):
    """Independent rounding of a float to BF16 by search over every code."""
    global BF16_FINITE
    if BF16_FINITE is None:
        BF16_FINITE = []
        for code in range(0x7F80):
            integer, power = bf16_magnitude(code)
            BF16_FINITE.append(integer * 2.0 ** power)
    sign      = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude > BF16_FINITE[-1]:
        return BF16_NEG_INF if sign else BF16_POS_INF
    index = bisect.bisect_left(BF16_FINITE, magnitude)
    if index < len(BF16_FINITE) and BF16_FINITE[index] == magnitude:
        code = index
    else:
        below, above = index - 1, index
        low  = magnitude - BF16_FINITE[below]
        high = BF16_FINITE[above] - magnitude
        code = below if low < high or (low == high and below % 2 == 0) else above
    return (sign << 15) | code


def bf16_value(code):
    sign = -1.0 if code >> 15 else 1.0
    integer, power = bf16_magnitude(code)
    return sign * integer * 2.0 ** power


def self_test(expected_overrides=None):
    """Known answers and an independent search; returns the failure count."""
    failures = []

    def check(name, got, expected):
        if expected_overrides and name in expected_overrides:
            expected = expected_overrides[name]
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    # quantizer known answers
    check("ones", quantize_group([0x3F80] * 32), (119, [0x78] * 32))
    check("zero", quantize_group([0x0000] * 32), (0, [0x00] * 32))
    check("negative zero", quantize_group([0x8000] * 32), (0, [0x80] * 32))
    check("infinity", quantize_group([0x7F80] + [0x3F80] * 31), (0xFF, [0x7F] * 32))
    check("nan", quantize_group([0x3F80] * 31 + [0xFFC1]), (0xFF, [0x7F] * 32))
    check("saturation", quantize_group([0x3FFF] * 32), (119, [0x7E] * 32))
    check("tie to even down", quantize_group([0x3F80, 0x3F88] + [0] * 30)[1][1], 0x78)
    check("tie to even up", quantize_group([0x3F80, 0x3F98] + [0] * 30)[1][1], 0x7A)
    check("scale clamp", quantize_group([0x0080] * 32), (0, [0x40] * 32))
    check("largest exponent", quantize_group([0x7F7F] * 32), (246, [0x7E] * 32))
    check("subnormal output", quantize_group([0x3F80, 0x3800] + [0] * 30)[1][1], 0x04)
    check("half subnormal step", quantize_group([0x3F80, 0x3680] + [0] * 30)[1][1], 0x00)
    check("negative rounds to zero", quantize_group([0x3F80, 0xB680] + [0] * 30)[1][1], 0x80)

    # rescale known answers
    check("rescale one", rescale_byte(0x78, 119), 0x3F80)
    check("rescale nan scale", rescale_byte(0x00, 0xFF), BF16_NAN)
    check("rescale nan code", rescale_byte(0xFF, 10), BF16_NAN)
    check("rescale overflow", rescale_byte(0x7E, 254), BF16_POS_INF)
    check("rescale negative overflow", rescale_byte(0xFE, 254), BF16_NEG_INF)
    check("rescale smallest subnormal", rescale_byte(0x08, 0), 0x0001)
    check("rescale rounds to zero", rescale_byte(0x01, 0), 0x0000)
    check("rescale tie to even", rescale_byte(0x0C, 0), 0x0002)
    check("rescale negative zero", rescale_byte(0x80, 100), 0x8000)
    check("rescale exact subnormal", rescale_byte(0x3F, 0), 0x0078)

    # bank mapping and addressing
    check("map nb8", bank_location(15, 15, 7, 8), (7, 255))
    check("map nb6", bank_location(5, 3, 7, 6), (5, 211))
    check("map nb7", bank_location(13, 15, 7, 7), (6, 255))
    check("scale word", scale_location(3, 5, 6), (53, 6))

    # no two groups share a location below 2 x NUM_BANKS pages
    for num_banks in (6, 7, 8):
        seen = set()
        for ppage in range(physical_pages(num_banks)):
            for token in range(TOKENS_PER_PAGE):
                for group in range(GROUPS_PER_TOKEN):
                    location = bank_location(ppage, token, group, num_banks)
                    if location in seen or not (0 <= location[0] < num_banks and 0 <= location[1] < MACRO_WORDS):
                        failures.append(f"bank map nb{num_banks} collides at {ppage} {token} {group}")
                    seen.add(location)

    # quantizer against a nearest-code search in floating point
    rng = random.Random(7)
    for _ in range(300):
        emax     = rng.randrange(1, 255)
        elements = [bf16(rng.randrange(2), max(0, emax - rng.randrange(20)), rng.randrange(128)) for _ in range(32)]
        scale, codes = quantize_group(elements)
        for element, code in zip(elements, codes):
            value = bf16_value(element) * 2.0 ** (127 - scale)
            reference = nearest_e4m3(value)
            if element >> 15 and reference & 0x7F == 0:
                reference = 0x80
            if code != reference:
                failures.append(f"quantize {element:04x} scale {scale}: got {code:02x}, search {reference:02x}")
                break

    # rescale against a BF16 search over every finite code
    for scale in (0, 1, 5, 9, 20, 119, 127, 200, 245, 250, 254):
        for code in range(256):
            if code & 0x7F == 0x7F:
                continue
            integer, power = e4m3_magnitude(code)
            value     = integer * 2.0 ** (power + scale - 127)
            reference = nearest_bf16(-value if code >> 7 else value)
            if code >> 7 and reference & 0x7FFF == 0:
                reference = 0x8000
            got = rescale_byte(code, scale)
            if got != reference:
                failures.append(f"rescale {code:02x} scale {scale}: got {got:04x}, search {reference:04x}")

    # ordering rules and the register map on the transaction model
    cache = Cache(num_banks=6)
    check("identity", cache.apb_read(REG_ID), (0x4B560106, False))
    check("refused entry", cache.map_page(1, 0, 12), True)
    check("refused flag", cache.apb_read(REG_ERROR_FLAGS)[0], FLAG_TABLE_REFUSED)
    check("accepted entry", cache.map_page(1, 0, 11), False)
    check("unmapped write", cache.write(2, 0x05, 3, [0x3F80] * 32), False)
    check("dropped count", cache.apb_read(REG_DROPPED), (1, False))
    check("unmapped read", cache.read(2, 0x05, 3), ([0] * 32, True))
    check("mapped write", cache.write(1, 0x05, 7, [0x4000] * 32), True)
    check("read back", cache.read(1, 0x05, 7), ([0x4000] * 32, False))
    spill, error = cache.dma(False, 11, 5 * 8 + 7)
    check("spill group", (unpack(spill, 8, 32), error), ([0x78] * 32, False))
    check("bad page", cache.dma(False, 12, 0), (0, True))
    check("bad beat", cache.dma(True, 0, 132, 5), (0, True))
    check("dma count", cache.apb_read(REG_DMA_ERRORS), (2, False))
    check("counter clear", (cache.apb_write(REG_DMA_ERRORS, 0x1234), cache.apb_read(REG_DMA_ERRORS)), (False, (0, False)))
    check("flags clear", (cache.apb_write(REG_ERROR_FLAGS, 0xF), cache.apb_read(REG_ERROR_FLAGS)), (False, (0, False)))
    check("unknown register", cache.apb_read(0x418), (0, True))
    check("unaligned", cache.apb_write(0x002, 0), True)

    # read and spill ordering against writes of the same group
    check("write and read on one edge", visible_writes([5], 5), [0])
    check("read after the write", visible_writes([5], 9), [0])
    check("read before the write", visible_writes([5], 4), [OLD_CONTENT, 0])
    check("read between two writes", visible_writes([2, 7], 5), [0, 1])
    check("read before any write", visible_writes([], 3), [OLD_CONTENT])
    check("fill after the write", fill_outcomes([3], 3), [("fill", "fill")])
    check("fill before the write", fill_outcomes([4], 3),
          [("fill", "fill"), ("fill", 0), (0, "fill"), (0, 0)])
    check("remap before", mappings_seen(False), ["old", "new"])
    check("remap after", mappings_seen(True), ["new"])
    check("kept at the window", kept_after_core_reset(10, 10 + RESET_KEEP_CYCLES), True)
    check("lost inside the window", kept_after_core_reset(11, 10 + RESET_KEEP_CYCLES), False)

    # the transaction model is one legal order: a read applied after a write
    # of its group returns that write
    cache = Cache()
    cache.map_page(9, 2, 4)
    first  = [0x3F80] * 32
    second = [0xC000] * 32
    cache.write(9, 0x21, 5, first)
    before = cache.read(9, 0x21, 5)
    cache.write(9, 0x21, 5, second)
    after  = cache.read(9, 0x21, 5)
    check("model order, first write", before, (first, False))
    check("model order, second write", after, (second, False))

    for line in failures:
        print("FAIL", line)
    return len(failures)


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Pongola-KVC reference model")
    parser.add_argument("--vectors", metavar="DIRECTORY", help="write the corner vectors")
    parser.add_argument("--self-test", action="store_true", help="check the model against known answers")
    parser.add_argument("--break-check", metavar="NAME", help="give check NAME a wrong answer, so the self-test must fail")
    arguments = parser.parse_args(argv)

    if not arguments.vectors and not arguments.self_test:
        parser.print_help()
        return 2

    status = 0
    if arguments.self_test:
        overrides = None
        if arguments.break_check:
            overrides = {arguments.break_check: "a deliberately wrong answer"}
        failed = self_test(overrides)
        print(f"self-test: {failed} failed")
        status = 1 if failed else 0
    if arguments.vectors:
        write_vectors(arguments.vectors)
    return status


if __name__ == "__main__":
    sys.exit(main())
