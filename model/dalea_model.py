from collections import deque
from dataclasses import dataclass, field, replace
from operator import mul

# FILTER TABLES

# Rows 0 (regular), 1 (smooth) and 2 (sharp) of Subpel_Filters, AV1 Bitstream and
# Decoding Process Specification, section 7.11.3.4.
FILTERS = (
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, -6, 126, 8, -2, 0, 0),
        (0, 2, -10, 122, 18, -4, 0, 0),
        (0, 2, -12, 116, 28, -8, 2, 0),
        (0, 2, -14, 110, 38, -10, 2, 0),
        (0, 2, -14, 102, 48, -12, 2, 0),
        (0, 2, -16, 94, 58, -12, 2, 0),
        (0, 2, -14, 84, 66, -12, 2, 0),
        (0, 2, -14, 76, 76, -14, 2, 0),
        (0, 2, -12, 66, 84, -14, 2, 0),
        (0, 2, -12, 58, 94, -16, 2, 0),
        (0, 2, -12, 48, 102, -14, 2, 0),
        (0, 2, -10, 38, 110, -14, 2, 0),
        (0, 2, -8, 28, 116, -12, 2, 0),
        (0, 0, -4, 18, 122, -10, 2, 0),
        (0, 0, -2, 8, 126, -6, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (0, 2, 28, 62, 34, 2, 0, 0),
        (0, 0, 26, 62, 36, 4, 0, 0),
        (0, 0, 22, 62, 40, 4, 0, 0),
        (0, 0, 20, 60, 42, 6, 0, 0),
        (0, 0, 18, 58, 44, 8, 0, 0),
        (0, 0, 16, 56, 46, 10, 0, 0),
        (0, -2, 16, 54, 48, 12, 0, 0),
        (0, -2, 14, 52, 52, 14, -2, 0),
        (0, 0, 12, 48, 54, 16, -2, 0),
        (0, 0, 10, 46, 56, 16, 0, 0),
        (0, 0, 8, 44, 58, 18, 0, 0),
        (0, 0, 6, 42, 60, 20, 0, 0),
        (0, 0, 4, 40, 62, 22, 0, 0),
        (0, 0, 4, 36, 62, 26, 0, 0),
        (0, 0, 2, 34, 62, 28, 2, 0),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-2, 2, -6, 126, 8, -2, 2, 0),
        (-2, 6, -12, 124, 16, -6, 4, -2),
        (-2, 8, -18, 120, 26, -10, 6, -2),
        (-4, 10, -22, 116, 38, -14, 6, -2),
        (-4, 10, -22, 108, 48, -18, 8, -2),
        (-4, 10, -24, 100, 60, -20, 8, -2),
        (-4, 10, -24, 90, 70, -22, 10, -2),
        (-4, 12, -24, 80, 80, -24, 12, -4),
        (-2, 10, -22, 70, 90, -24, 10, -4),
        (-2, 8, -20, 60, 100, -24, 10, -4),
        (-2, 8, -18, 48, 108, -22, 10, -4),
        (-2, 6, -14, 38, 116, -22, 10, -4),
        (-2, 6, -10, 26, 120, -18, 8, -2),
        (-2, 4, -6, 16, 124, -12, 6, -2),
        (0, 2, -2, 8, 126, -6, 2, -2),
    ),
)

# Rounding variables for 8-bit single reference prediction, section 7.11.3.2
INTER_ROUND0 = 3
INTER_ROUND1 = 11

# Butterfly constants, section 7.13.2.1
COS128_16 = 3784  # also sin128(48)
COS128_32 = 2896
COS128_48 = 1567

# PACKET FORMAT

TYPE_SYNC = 0
TYPE_BLOCK = 1
TYPE_LAMBDA = 2
TYPE_QUANT = 3
TYPE_RATE = 4
TYPE_FILTER = 5

PAYLOAD_LENGTH = {
    TYPE_SYNC: 0,
    TYPE_BLOCK: 8,
    TYPE_LAMBDA: 1,
    TYPE_QUANT: 1,
    TYPE_RATE: 5,
    TYPE_FILTER: 3,
}

WINDOW_WORDS = 31
RESULT_WORDS = 26
WORD_MASK = (1 << 64) - 1

ABORT_WORD = 15 << 16

# CONFIGURATION


@dataclass
class Config:
    lam: int = 1024
    q_dc: int = 32
    q_ac: int = 40
    recip_dc: int = 2048
    recip_ac: int = 1638
    rate_level: list = field(default_factory=lambda: [
        16, 80, 112, 136, 152, 168, 180, 192, 204, 214, 224, 234, 244, 252, 260, 320])
    rate_skip: int = 8
    rate_coded: int = 24
    filter_cost: list = field(default_factory=lambda: [0, 32, 32, 32, 48, 48, 32, 48, 48])

    def copy(self, **changes):
        fresh = replace(self, rate_level=list(self.rate_level), filter_cost=list(self.filter_cost))
        return replace(fresh, **changes)


# ARITHMETIC


def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def clip3(low, high, x):
    if x < low:
        return low
    if x > high:
        return high
    return x


def _signed_mag(negative, magnitude):
    return -magnitude if negative else magnitude


# PREDICTION


def horizontal_pass(window, h, phase_x):
    taps = FILTERS[h][phase_x]
    rows = []
    for r in range(15):
        row = window[r]
        rows.append([round2(sum(map(mul, taps, row[c:c + 8])), INTER_ROUND0) for c in range(8)])
    return rows


def vertical_pass(hpass, v, phase_y):
    taps = FILTERS[v][phase_y]
    columns = [[hpass[r][c] for r in range(15)] for c in range(8)]
    pred = [[0] * 8 for _ in range(8)]
    for c in range(8):
        column = columns[c]
        for r in range(8):
            pred[r][c] = clip3(0, 255, round2(sum(map(mul, taps, column[r:r + 8])), INTER_ROUND1))
    return pred


def predict(window, h, v, phase_x, phase_y):
    return vertical_pass(horizontal_pass(window, h, phase_x), v, phase_y)


# FORWARD TRANSFORM AND QUANTIZER


def fdct4(a0, a1, a2, a3):
    s0 = a0 + a3
    s1 = a1 + a2
    d1 = a1 - a2
    d0 = a0 - a3
    return (round2((s0 + s1) * COS128_32, 12),
            round2(d1 * COS128_48 + d0 * COS128_16, 12),
            round2((s0 - s1) * COS128_32, 12),
            round2(d0 * COS128_48 - d1 * COS128_16, 12))


def forward_transform(residual):
    columns = [fdct4(*(4 * residual[r][c] for r in range(4))) for c in range(4)]
    return [list(fdct4(*(columns[c][r] for c in range(4)))) for r in range(4)]


def quantize(coeffs, round_offset, cfg):
    bias = 256 * round_offset
    levels = []
    for r in range(4):
        row = []
        for c in range(4):
            recip = cfg.recip_dc if r == 0 and c == 0 else cfg.recip_ac
            y = coeffs[r][c]
            row.append(_signed_mag(y < 0, (abs(y) * recip + bias) >> 16))
        levels.append(row)
    return levels


# DEQUANTIZER AND INVERSE TRANSFORM


def dequantize(levels, cfg):
    out = []
    for r in range(4):
        row = []
        for c in range(4):
            q = cfg.q_dc if r == 0 and c == 0 else cfg.q_ac
            level = levels[r][c]
            value = _signed_mag(level < 0, (abs(level) * q) & 0xFFFFFF)
            row.append(clip3(-32768, 32767, value))
        out.append(row)
    return out


def idct4(values, r):
    """Inverse DCT process of section 7.13.2.3 for n = 2, with H clamping to r bits."""
    # Bit-reversal permutation
    t0, t1, t2, t3 = values[0], values[2], values[1], values[3]

    # B(0, 1, 32, 1) and B(2, 3, 48, 0)
    # The specification only requires B outputs to fit r bits. The model keeps
    # them at full precision, as the hardware does within a 1-D pass.
    t0, t1 = round2((t0 + t1) * COS128_32, 12), round2((t0 - t1) * COS128_32, 12)
    t2, t3 = round2(t2 * COS128_48 - t3 * COS128_16, 12), round2(t2 * COS128_16 + t3 * COS128_48, 12)

    # H(0, 3, 0, r) and H(1, 2, 0, r)
    low = -(1 << (r - 1))
    high = (1 << (r - 1)) - 1
    return [clip3(low, high, t0 + t3), clip3(low, high, t1 + t2),
            clip3(low, high, t1 - t2), clip3(low, high, t0 - t3)]


def inverse_transform(dequant):
    # Row pass, row shift 0, clamp to 16 bits
    rows = [[clip3(-32768, 32767, x) for x in idct4(dequant[i], 16)] for i in range(4)]

    # Column pass, column shift 4
    # The H clamp here only limits sums that still exceed 2047 after the shift, so it
    # never changes the clipped reconstruction. Hardware may leave it out.
    out = [[0] * 4 for _ in range(4)]
    for j in range(4):
        column = idct4([rows[i][j] for i in range(4)], 16)
        for i in range(4):
            out[i][j] = round2(column[i], 4)
    return out


# RATE AND COST


def tile_rate(levels, cfg):
    flat = [x for row in levels for x in row]
    if not any(flat):
        return cfg.rate_skip
    return cfg.rate_coded + sum(cfg.rate_level[min(abs(x), 15)] for x in flat)


@dataclass
class PairResult:
    k: int
    D: int
    R: int
    J: int
    levels: list
    recon: list
    pred: list


@dataclass
class BlockResult:
    k: int
    D: int
    R: int
    J: int
    levels: list
    recon: list
    pairs: list


def tile_origin(t):
    return 4 * (t >> 1), 4 * (t & 1)


def cost_prediction(pred, src, k, round_offset, cfg):
    levels = []
    recon = [[0] * 8 for _ in range(8)]
    distortion = 0
    rate = cfg.filter_cost[k]

    for t in range(4):
        r0, c0 = tile_origin(t)
        residual = [[src[r0 + i][c0 + j] - pred[r0 + i][c0 + j] for j in range(4)] for i in range(4)]
        tile_levels = quantize(forward_transform(residual), round_offset, cfg)
        error = inverse_transform(dequantize(tile_levels, cfg))

        for i in range(4):
            for j in range(4):
                sample = clip3(0, 255, pred[r0 + i][c0 + j] + error[i][j])
                recon[r0 + i][c0 + j] = sample
                distortion += (src[r0 + i][c0 + j] - sample) ** 2

        rate += tile_rate(tile_levels, cfg)
        levels.append(tile_levels)

    cost = 256 * distortion + cfg.lam * rate
    return PairResult(k, distortion, rate, cost, levels, recon, pred)


def cost_pair(window, src, k, phase_x, phase_y, round_offset, cfg):
    pred = predict(window, k // 3, k % 3, phase_x, phase_y)
    return cost_prediction(pred, src, k, round_offset, cfg)


def cost_block(window, src, phase_x, phase_y, round_offset, cfg):
    pairs = []
    for h in range(3):
        hpass = horizontal_pass(window, h, phase_x)
        for v in range(3):
            pred = vertical_pass(hpass, v, phase_y)
            pairs.append(cost_prediction(pred, src, 3 * h + v, round_offset, cfg))

    best = pairs[0]
    for pair in pairs[1:]:
        if pair.J < best.J:
            best = pair
    return BlockResult(best.k, best.D, best.R, best.J, best.levels, best.recon, pairs)


# RESULT PACKET


def result_words(tag, block_result):
    res = block_result
    assert 0 <= res.k <= 8 and 0 <= res.D < 1 << 22 and 0 <= res.R < 1 << 22 and 0 <= res.J < 1 << 40
    words = [(tag & 0xFFFF) | res.k << 16 | res.D << 20 | res.R << 42, res.J]

    for t in range(4):
        for r in range(4):
            words.append(sum((level & 0xFFFF) << 16 * c for c, level in enumerate(res.levels[t][r])))

    for t in range(4):
        r0, c0 = tile_origin(t)
        for m in range(2):
            word = 0
            for i in range(4):
                word |= res.recon[r0 + i][c0 + 2 * m] << 8 * i
                word |= res.recon[r0 + i][c0 + 2 * m + 1] << (8 * i + 32)
            words.append(word)
    return words


@dataclass
class ResultPacket:
    tag: int
    k: int
    D: int
    R: int
    J: int
    levels: list
    recon: list


def _signed16(x):
    return x - 0x10000 if x & 0x8000 else x


def decode_result(words):
    if len(words) != RESULT_WORDS:
        raise ValueError(f"result packet has {len(words)} words, expected {RESULT_WORDS}")
    head = words[0]
    levels = [[[_signed16(words[2 + 4 * t + r] >> 16 * c & 0xFFFF) for c in range(4)] for r in range(4)]
              for t in range(4)]
    recon = [[0] * 8 for _ in range(8)]
    for t in range(4):
        r0, c0 = tile_origin(t)
        for m in range(2):
            word = words[18 + 2 * t + m]
            for i in range(4):
                recon[r0 + i][c0 + 2 * m] = word >> 8 * i & 0xFF
                recon[r0 + i][c0 + 2 * m + 1] = word >> (8 * i + 32) & 0xFF
    return ResultPacket(head & 0xFFFF, head >> 16 & 0xF, head >> 20 & 0x3FFFFF, head >> 42 & 0x3FFFFF,
                        words[1] & ((1 << 40) - 1), levels, recon)


# INPUT PACKET ENCODERS


def _frame(words):
    return [(int(i == len(words) - 1), word & WORD_MASK) for i, word in enumerate(words)]


def _pixels(values):
    return sum((value & 0xFF) << 8 * i for i, value in enumerate(values))


def _slots(entries, count):
    words = [0] * count
    for index, entry in enumerate(entries):
        words[index // 4] |= (entry & 0xFFF) << 16 * (index % 4)
    return words


def _north(packet_type, payload, fields=0):
    header = packet_type | PAYLOAD_LENGTH[packet_type] << 4 | fields << 12
    return _frame([header] + payload)


def window_packet(tag, window):
    words = [tag & 0xFFFF]
    for r in range(15):
        words.append(_pixels(window[r][0:8]))
        words.append(_pixels(window[r][8:15]))
    return _frame(words)


def block_packet(tag, phase_x, phase_y, round_offset, src):
    fields = (tag & 0xFFFF) | (phase_x & 0xF) << 16 | (phase_y & 0xF) << 20 | (round_offset & 0xFF) << 24
    return _north(TYPE_BLOCK, [_pixels(src[r][0:8]) for r in range(8)], fields)


def lambda_packet(lam):
    return _north(TYPE_LAMBDA, [lam & 0xFFFFF])


def quant_packet(q_dc, q_ac, recip_dc, recip_ac):
    return _north(TYPE_QUANT, [(q_dc & 0xFFFF) | (q_ac & 0xFFFF) << 16
                               | (recip_dc & 0xFFFF) << 32 | (recip_ac & 0xFFFF) << 48])


def rate_packet(rate_level, rate_skip, rate_coded):
    return _north(TYPE_RATE, _slots(list(rate_level) + [rate_skip, rate_coded], 5))


def filter_packet(filter_cost):
    return _north(TYPE_FILTER, _slots(filter_cost, 3))


def sync_packet():
    return _north(TYPE_SYNC, [])


def config_packets(cfg):
    return (lambda_packet(cfg.lam) + quant_packet(cfg.q_dc, cfg.q_ac, cfg.recip_dc, cfg.recip_ac)
            + rate_packet(cfg.rate_level, cfg.rate_skip, cfg.rate_coded) + filter_packet(cfg.filter_cost))


# INPUT PACKET DECODERS


def _unpack_pixels(word, count):
    return [word >> 8 * i & 0xFF for i in range(count)]


def _unpack_slots(words, count):
    return [words[i // 4] >> 16 * (i % 4) & 0xFFF for i in range(count)]


def parse_window(words):
    return words[0] & 0xFFFF, [_unpack_pixels(words[1 + 2 * r], 8) + _unpack_pixels(words[2 + 2 * r], 7)
                               for r in range(15)]


# STREAM MODEL


@dataclass
class _Block:
    tag: int
    phase_x: int
    phase_y: int
    round_offset: int
    src: list
    cfg: Config
    cancelled: bool


def tag_behind(a, b):
    """True when tag a is behind tag b by the signed 16-bit difference.

    A difference of exactly 32768 counts as behind, so at half range the window is dropped.
    """
    diff = (a - b) & 0xFFFF
    return diff >= 0x8000


class DaleaUnit:
    """Stream model of the block from the state just after a reset.

    results() lists the result packets produced since the last reset, without the abort word.
    drops logs every packet that was dropped, with the reason.
    """

    def __init__(self, expect_sync=True):
        self.reset()
        if not expect_sync:
            self._discarding = {"west": False, "north": False}

    def reset(self):
        self.cfg = Config()
        self.drops = []
        self._results = []
        self._partial = {"west": [], "north": []}
        self._discarding = {"west": True, "north": True}
        self._windows = deque()
        self._blocks = deque()

    def results(self):
        return list(self._results)

    def feed_west(self, words):
        for packet in self._packets("west", words):
            self._take_window(packet)
        self._pair()

    def feed_north(self, words):
        for packet in self._packets("north", words):
            self._take_north(packet)
        self._pair()

    # FRAMING

    def _packets(self, stream, words):
        partial = self._partial[stream]
        for last, data in words:
            partial.append(data & WORD_MASK)
            if not last:
                continue
            packet = list(partial)
            partial.clear()

            # After a reset each stream is discarded through its first one-word packet
            if self._discarding[stream]:
                if len(packet) == 1:
                    self._discarding[stream] = False
                self.drops.append((stream, "discarded after reset", len(packet)))
                continue
            yield packet

    def _take_window(self, packet):
        if len(packet) != WINDOW_WORDS:
            self.drops.append(("west", "wrong length", len(packet)))
            return
        self._windows.append(parse_window(packet))

    def _take_north(self, packet):
        header = packet[0]
        packet_type = header & 0xF
        length = header >> 4 & 0xFF
        payload = packet[1:]

        if packet_type not in PAYLOAD_LENGTH:
            self.drops.append(("north", "unknown type", packet_type))
            return
        if length != PAYLOAD_LENGTH[packet_type]:
            self.drops.append(("north", "wrong length field", packet_type))
            return

        if packet_type == TYPE_BLOCK:
            self._take_block(header, payload, len(payload) == length)
            return
        if len(payload) != length:
            self.drops.append(("north", "wrong word count", packet_type))
            return

        # Configuration packets replace the table object, so queued blocks keep their own
        word = payload[0] if payload else 0
        if packet_type == TYPE_LAMBDA:
            self.cfg = self.cfg.copy(lam=word & 0xFFFFF)
        elif packet_type == TYPE_QUANT:
            self.cfg = self.cfg.copy(q_dc=word & 0xFFFF, q_ac=word >> 16 & 0xFFFF,
                                     recip_dc=word >> 32 & 0xFFFF, recip_ac=word >> 48 & 0xFFFF)
        elif packet_type == TYPE_RATE:
            entries = _unpack_slots(payload, 18)
            self.cfg = self.cfg.copy(rate_level=entries[:16], rate_skip=entries[16], rate_coded=entries[17])
        elif packet_type == TYPE_FILTER:
            self.cfg = self.cfg.copy(filter_cost=_unpack_slots(payload, 9))

    def _take_block(self, header, payload, whole):
        tag = header >> 12 & 0xFFFF
        src = [_unpack_pixels(word, 8) for word in payload] if whole else None
        # A cancelled block still takes part in pairing, because its header was taken
        self._blocks.append(_Block(tag, header >> 28 & 0xF, header >> 32 & 0xF, header >> 36 & 0xFF,
                                   src, self.cfg, not whole))
        if not whole:
            self.drops.append(("north", "wrong word count", TYPE_BLOCK))

    # PAIRING

    def _pair(self):
        while self._windows and self._blocks:
            window_tag, window = self._windows[0]
            block = self._blocks[0]

            if window_tag == block.tag:
                self._windows.popleft()
                self._blocks.popleft()
                if block.cancelled:
                    self.drops.append(("pair", "cancelled", block.tag))
                    continue
                result = cost_block(window, block.src, block.phase_x, block.phase_y, block.round_offset, block.cfg)
                self._results.append(result_words(block.tag, result))
            elif tag_behind(window_tag, block.tag):
                self._windows.popleft()
                self.drops.append(("west", "tag behind", window_tag))
            else:
                self._blocks.popleft()
                self.drops.append(("north", "tag behind", block.tag))
