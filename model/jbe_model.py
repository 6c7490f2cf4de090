# ------------------------------------------------------------------
#  jbe_model.py    reference model of the Lingen-JBE encoder
# ------------------------------------------------------------------

"""Bit-exact model of the chip's coding path.

Follows ITU-T T.88 (JBIG2) for the generic region (MMR = 0, template 2,
TPGDON = 1, nominal AT pixel) and its Annex E for the MQ encoder.
"""

# ------------------------------------------------------------------
#  Constants
# ------------------------------------------------------------------

CONTEXTS    = 1024
SLTP_CX     = 0x0E5
MAX_WIDTH   = 8192

# Qe, NMPS, NLPS, SWITCH (T.88 Table E.1)
QE_TABLE = (
    (0x5601,  1,  1, 1), (0x3401,  2,  6, 0), (0x1801,  3,  9, 0), (0x0AC1,  4, 12, 0),
    (0x0521,  5, 29, 0), (0x0221, 38, 33, 0), (0x5601,  7,  6, 1), (0x5401,  8, 14, 0),
    (0x4801,  9, 14, 0), (0x3801, 10, 14, 0), (0x3001, 11, 17, 0), (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0), (0x1601, 29, 21, 0), (0x5601, 15, 14, 1), (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0), (0x4801, 18, 16, 0), (0x3801, 19, 17, 0), (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0), (0x2801, 22, 19, 0), (0x2401, 23, 20, 0), (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0), (0x1801, 26, 23, 0), (0x1601, 27, 24, 0), (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0), (0x1101, 30, 27, 0), (0x0AC1, 31, 28, 0), (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0), (0x0521, 34, 31, 0), (0x0441, 35, 32, 0), (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0), (0x0141, 38, 35, 0), (0x0111, 39, 36, 0), (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0), (0x0025, 42, 39, 0), (0x0015, 43, 40, 0), (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0), (0x0001, 45, 43, 0), (0x5601, 46, 46, 0),
)

# info.hex counter order
COUNTER_NAMES = (
    "decisions_lane0",
    "decisions_lane1",
    "carries_into_fe",
    "stuffed_ff",
    "carries",
    "b2b_word_other_field",
    "b2b_same_context",
    "word_2_apart",
    "word_3_apart",
)


# ------------------------------------------------------------------
#  MQ encoder
# ------------------------------------------------------------------

class MQEncoder:
    """MQ encoder of one segment, with event counters."""

    def __init__(self):
        self.index = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.out = [0]
        self.carries = 0
        self.carries_into_fe = 0
        self.stuffed = 0
        self.finished = False

    # byte out with carry and 0xFF stuffing (E.2.7)
    def byte_out(self):
        out = self.out
        if out[-1] == 0xFF:
            self.seven_bit()
            return
        if self.c < 0x8000000:
            self.eight_bit()
            return

        # Carry into the held byte. The dummy byte before BPST never sees one
        # because INITENC starts with CT = 12.
        assert len(out) > 1, "carry into the dummy byte"
        self.carries += 1
        out[-1] += 1
        if out[-1] == 0xFF:
            self.carries_into_fe += 1
            self.c &= 0x7FFFFFF
            self.seven_bit()
        else:
            self.eight_bit()

    def seven_bit(self):
        self.stuffed += 1
        self.out.append((self.c >> 20) & 0xFF)
        self.c &= 0xFFFFF
        self.ct = 7

    def eight_bit(self):
        self.out.append((self.c >> 19) & 0xFF)
        self.c &= 0x7FFFF
        self.ct = 8

    # renormalization (E.2.6)
    def renormalize(self):
        while True:
            self.a = (self.a << 1) & 0xFFFF
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
            if self.a & 0x8000:
                break

    # one decision (E.2.2 to E.2.5)
    def encode(self, cx, d):
        assert not self.finished
        index = self.index[cx]
        qe, nmps, nlps, switch = QE_TABLE[index]
        self.a -= qe
        if d == self.mps[cx]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            self.index[cx] = nmps
        else:
            if self.a < qe:
                self.c += qe
            else:
                self.a = qe
            if switch:
                self.mps[cx] ^= 1
            self.index[cx] = nlps
        self.renormalize()

    # flush (E.2.9) and end marker
    def flush(self):
        temp = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= temp:
            self.c -= 0x8000
        self.c <<= self.ct
        self.byte_out()
        self.c <<= self.ct
        self.byte_out()

        # The held byte goes out, then 0xFF unless it already is 0xFF, then 0xAC.
        if self.out[-1] != 0xFF:
            self.out.append(0xFF)
        self.out.append(0xAC)
        self.finished = True
        return self.out[1:]

    def state_word(self, address):
        word = 0
        for field in range(4):
            cx = 4 * address + field
            word |= (self.index[cx] | self.mps[cx] << 6) << (8 * field)
        return word


def encode_decisions(decisions):
    """Code (cx, d) pairs from cleared states; returns the segment bytes."""
    encoder = MQEncoder()
    for cx, d in decisions:
        encoder.encode(cx, d)
    return encoder.flush()


# ------------------------------------------------------------------
#  Generic region, template 2 with TPGDON
# ------------------------------------------------------------------

def template2_context(above2, above1, current, x):
    """Context of pixel x. Rows are padded with two zeros on the left and right."""
    p = x + 2
    return (current[p - 1]
            | current[p - 2] << 1
            | above1[p + 2] << 2
            | above1[p + 1] << 3
            | above1[p] << 4
            | above1[p - 1] << 5
            | above1[p - 2] << 6
            | above2[p + 1] << 7
            | above2[p] << 8
            | above2[p - 1] << 9)


def lane_decisions(rows, width):
    """Decisions (cx, d) of one lane's region in coding order, SLTP included."""
    blank = [0] * (width + 4)
    above2 = blank
    above1 = blank
    previous = [0] * width
    ltp = 0
    decisions = []
    for row in rows:
        row = list(row)
        assert len(row) == width

        # typical prediction
        ltp_new = int(row == previous)
        decisions.append((SLTP_CX, ltp_new ^ ltp))
        ltp = ltp_new
        padded = [0, 0] + row + [0, 0]

        # pixels
        if not ltp:
            for x in range(width):
                cx = template2_context(above2, above1, padded, x)
                decisions.append((cx, row[x]))
        above2 = above1
        above1 = padded
        previous = row
    return decisions


# ------------------------------------------------------------------
#  Lane split and chip streams
# ------------------------------------------------------------------

def lane_widths(width):
    assert width % 4 == 0 and 4 <= width <= MAX_WIDTH
    width0 = min(width, 16 * ((width + 31) // 32))
    return width0, width - width0


def split_page(width, height, rows):
    """Lane regions of a page as (width, rows); lane 1 is None when inactive."""
    assert len(rows) == height
    width0, width1 = lane_widths(width)
    lane0 = (width0, [list(row[:width0]) for row in rows])
    lane1 = (width1, [list(row[width0:]) for row in rows]) if width1 else None
    return lane0, lane1


def hazard_counts(decisions):
    """Back-to-back and near state-word reuse within one segment."""
    words = [cx >> 2 for cx, _ in decisions]
    contexts = [cx for cx, _ in decisions]
    b2b_field = 0
    b2b_context = 0
    two_apart = 0
    three_apart = 0
    for i in range(1, len(words)):
        if words[i] == words[i - 1]:
            if contexts[i] == contexts[i - 1]:
                b2b_context += 1
            else:
                b2b_field += 1
        if i >= 2 and words[i] == words[i - 2]:
            two_apart += 1
        if i >= 3 and words[i] == words[i - 3]:
            three_apart += 1
    return b2b_field, b2b_context, two_apart, three_apart


def code_segment(width, rows):
    """Bytes, decision count and counters of one lane segment."""
    decisions = lane_decisions(rows, width)
    encoder = MQEncoder()
    for cx, d in decisions:
        encoder.encode(cx, d)
    data = encoder.flush()
    counters = {
        "carries_into_fe": encoder.carries_into_fe,
        "stuffed_ff": encoder.stuffed,
        "carries": encoder.carries,
    }
    names = ("b2b_word_other_field", "b2b_same_context", "word_2_apart", "word_3_apart")
    counters.update(zip(names, hazard_counts(decisions)))
    return data, len(decisions), counters


def chip_run(pages):
    """Lane streams and info counters of a sequence of pages."""
    streams = ([], [])
    info = dict.fromkeys(COUNTER_NAMES, 0)
    for width, height, rows in pages:
        for lane, region in enumerate(split_page(width, height, rows)):
            if region is None:
                continue
            data, count, counters = code_segment(*region)
            streams[lane].extend((byte, 0) for byte in data[:-1])
            streams[lane].append((data[-1], 1))
            info["decisions_lane%d" % lane] += count
            for name, value in counters.items():
                info[name] += value
    return streams[0], streams[1], info


def chip_streams(pages):
    """(lane 0, lane 1) lists of (byte, eos) for pages of (W, H, rows)."""
    lane0, lane1, _ = chip_run(pages)
    return lane0, lane1


# ------------------------------------------------------------------
#  Pixel port
# ------------------------------------------------------------------

def pixel_transfers(pages):
    """Pixel port transfers {page_start, row_start, data[3:0]} in order."""
    transfers = []
    for width, height, rows in pages:
        for y, row in enumerate(rows):
            for k in range(width // 4):
                data = row[4 * k] << 3 | row[4 * k + 1] << 2 | row[4 * k + 2] << 1 | row[4 * k + 3]
                row_start = int(k == 0)
                page_start = int(k == 0 and y == 0)
                transfers.append(page_start << 5 | row_start << 4 | data)
    return transfers
