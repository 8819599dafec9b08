# ==============================================================================
# sru_model.py          Bit-exact reference model of the SRU
# ==============================================================================
"""Bit-exact reference model of Psephite-SRU.

process_stripe() returns the three output planes of one stripe. MapTracker is
fed the NPU words and stripe starts in the order the block sees them, and
gives the map that each stripe uses and the four map counters.
"""

import numpy as np

# ==============================================================================
# Sizes and register defaults
# ==============================================================================

STRIPE_WIDTH     = 480
CHROMA_WIDTH     = 240
TILE_INPUT       = 16
STRIPE_TILES     = 30
FRAME_TILES      = 120
LUMA_TILE        = 32
CHROMA_TILE      = 16
ENTRIES_PER_WORD = 8
WORDS_PER_BAND   = FRAME_TILES // ENTRIES_PER_WORD
COEF_WORDS       = 256
COEF_TAPS        = 25
DEFAULT_TAPS0    = 0xF93C0DFE
DEFAULT_TAPS1    = 0xFE0D3CF9
DEFAULT_TAPS     = (DEFAULT_TAPS0, DEFAULT_TAPS1, DEFAULT_TAPS0, DEFAULT_TAPS1)
COUNTER_MAX      = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def band_count(rows):
    return (rows + TILE_INPUT - 1) // TILE_INPUT


def unpack_taps(word):
    return [signed(word >> (8 * k), 8) for k in range(4)]


def pack_taps(taps):
    return sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps))


def decode_coefficients(words):
    taps = np.array([[signed(word >> (10 * t), 10) for t in range(COEF_TAPS)]
                     for word in words], dtype=np.int64)
    shifts = np.array([(word >> 250) & 0x3F for word in words], dtype=np.int64)
    return taps, shifts


def pack_coefficient(taps, shift):
    word = (shift & 0x3F) << 250
    for t, tap in enumerate(taps):
        word |= (int(tap) & 0x3FF) << (10 * t)
    return word


# ==============================================================================
# Polyphase upscaler
# ==============================================================================

def polyphase_upscale(plane, taps0_word, taps1_word):
    """2x upscale of a whole plane with edge-replicated borders."""
    plane = np.asarray(plane, dtype=np.int64)
    height, width = plane.shape
    taps = (unpack_taps(taps0_word), unpack_taps(taps1_word))
    padded = np.pad(plane, 2, mode="edge")
    out = np.empty((2 * height, 2 * width), dtype=np.int64)

    # Phase p reads offsets p-2 .. p+1, which is padded index p+i.
    for py in (0, 1):
        column = sum(taps[py][i] * padded[py + i:py + i + height, :]
                     for i in range(4))
        for px in (0, 1):
            total = sum(taps[px][k] * column[:, px + k:px + k + width]
                        for k in range(4))
            out[py::2, px::2] = np.clip((total + 2048) >> 12, 0, 255)
    return out


# ==============================================================================
# Learned 5x5 filter
# ==============================================================================

def gradient_bucket(dx, dy):
    dx = np.asarray(dx, dtype=np.int64)
    dy = np.asarray(dy, dtype=np.int64)
    ax = np.abs(dx)
    ay = np.abs(dy)

    diagonal = np.where((dx >= 0) == (dy >= 0), 2, 3)
    orientation = np.where(ax >= 2 * ay, 0, np.where(ay >= 2 * ax, 1, diagonal))

    magnitude = ax + ay
    mag_class = ((magnitude >= 16).astype(np.int64) + (magnitude >= 64)
                 + (magnitude >= 160))
    return 4 * mag_class + orientation


def learned_upscale(luma, classes, taps, shifts):
    """Learned filter at every input pixel and phase of a plane.

    classes is the detection class of each input pixel (or one value).
    """
    luma = np.asarray(luma, dtype=np.int64)
    height, width = luma.shape
    padded = np.pad(luma, 2, mode="edge")
    window = [padded[i:i + height, k:k + width]
              for i in range(5) for k in range(5)]

    dx = padded[2:2 + height, 3:3 + width] - padded[2:2 + height, 1:1 + width]
    dy = padded[3:3 + height, 2:2 + width] - padded[1:1 + height, 2:2 + width]
    base = np.broadcast_to(np.asarray(classes, dtype=np.int64) * 64
                           + gradient_bucket(dx, dy) * 4, (height, width))

    out = np.empty((2 * height, 2 * width), dtype=np.int64)
    for py in (0, 1):
        for px in (0, 1):
            address = base + 2 * py + px
            coef = taps[address]
            acc = sum(window[t] * coef[:, :, t] for t in range(COEF_TAPS))
            shift = shifts[address]
            value = (acc + ((1 << shift) >> 1)) >> shift
            out[py::2, px::2] = np.clip(value, 0, 255)
    return out


# ==============================================================================
# Seam blend
# ==============================================================================

def _blend_columns(plane, tile):
    out = plane.copy()
    for edge in range(tile, plane.shape[1], tile):
        a31 = plane[:, edge - 1]
        b0 = plane[:, edge]
        if tile == LUMA_TILE:
            a30 = plane[:, edge - 2]
            b1 = plane[:, edge + 1]
            out[:, edge - 2] = (7 * a30 + 1 * b0 + 4) >> 3
            out[:, edge - 1] = (5 * a31 + 3 * b0 + 4) >> 3
            out[:, edge] = (3 * a31 + 5 * b0 + 4) >> 3
            out[:, edge + 1] = (1 * a31 + 7 * b1 + 4) >> 3
        else:
            out[:, edge - 1] = (3 * a31 + b0 + 2) >> 2
            out[:, edge] = (a31 + 3 * b0 + 2) >> 2
    return out


def blend_seams(raw, tile):
    """Vertical seams over the whole plane first, then horizontal seams.

    tile is the output tile size (32 luma, 16 chroma). Only the last band may
    be shorter, so every horizontal edge lies at a multiple of tile.
    """
    raw = np.asarray(raw, dtype=np.int64)
    vertical = _blend_columns(raw, tile)
    return _blend_columns(vertical.T, tile).T


# ==============================================================================
# Stripe
# ==============================================================================

def apply_plain(entries, plain):
    """Entries with the ROI flag cleared on every class that PLAIN sheds.

    plain is CTRL.PLAIN as the stripe took it at its start, bit k for class k.
    """
    entries = np.asarray(entries, dtype=np.int64)
    shed = (plain >> ((entries >> 1) & 3)) & 1
    return entries & ~shed


def process_stripe(luma, cb, cr, entries, coefficients, tap_words, rows,
                   plain=0):
    """Output planes (Y, Cb, Cr) of one stripe as uint8 arrays.

    entries holds the used map's entries of the stripe as TR rows of 30, or
    None when the stripe runs plain. tap_words are the LUMA_TAPS0, LUMA_TAPS1,
    CHROMA_TAPS0 and CHROMA_TAPS1 register values, and plain is CTRL.PLAIN.
    """
    luma = np.asarray(luma, dtype=np.int64)
    cb = np.asarray(cb, dtype=np.int64)
    cr = np.asarray(cr, dtype=np.int64)
    if rows % 8 or not 32 <= rows <= 1080:
        raise ValueError(f"ROWS {rows} out of range")
    if luma.shape != (rows, STRIPE_WIDTH):
        raise ValueError(f"luma shape {luma.shape}")
    if cb.shape != (rows // 2, CHROMA_WIDTH) or cr.shape != cb.shape:
        raise ValueError(f"chroma shapes {cb.shape} {cr.shape}")
    if not 0 <= plain <= 0xF:
        raise ValueError(f"PLAIN {plain:#x} out of range")

    raw_luma = polyphase_upscale(luma, tap_words[0], tap_words[1])
    if entries is not None:
        entries = np.asarray(entries, dtype=np.int64)
        if entries.shape != (band_count(rows), STRIPE_TILES):
            raise ValueError(f"entries shape {entries.shape}")
        entries = apply_plain(entries, plain)
        roi = entries & 1
        if roi.any():
            classes = (entries >> 1) & 3
            pixel_classes = classes.repeat(TILE_INPUT, 0).repeat(TILE_INPUT, 1)
            taps, shifts = decode_coefficients(coefficients)
            learned = learned_upscale(luma, pixel_classes[:rows], taps, shifts)
            mask = roi.repeat(LUMA_TILE, 0).repeat(LUMA_TILE, 1)[:2 * rows]
            raw_luma = np.where(mask == 1, learned, raw_luma)

    out_y = blend_seams(raw_luma, LUMA_TILE)
    out_cb = blend_seams(polyphase_upscale(cb, tap_words[2], tap_words[3]),
                         CHROMA_TILE)
    out_cr = blend_seams(polyphase_upscale(cr, tap_words[2], tap_words[3]),
                         CHROMA_TILE)
    return (out_y.astype(np.uint8), out_cb.astype(np.uint8),
            out_cr.astype(np.uint8))


# ==============================================================================
# Map life
# ==============================================================================

class MapTracker:
    """Two map slots, the receive state and the map counters.

    Call word() for each NPU word and stripe_start() for each stripe, in the
    order the core sees them.
    """

    def __init__(self, rows):
        self.bands = band_count(rows)
        self.map_words = self.bands * WORDS_PER_BAND
        self.core_reset()

    def core_reset(self):
        self.slots = [None, None]
        self.filling = None
        self.receive = "wait"
        self.discard_left = 0
        self.last_started = {}
        self.in_use = None
        self.headers = 0
        self.misses = 0
        self.short = 0
        self.dropped = 0
        self.extra = 0

    def npu_reset(self):
        self._cut_short()
        self.receive = "wait"

    def counters(self):
        return {"MAP_MISSES": self.misses, "MAP_SHORT": self.short,
                "MAP_DROPPED": self.dropped, "MAP_EXTRA": self.extra}

    def word(self, value):
        if value >> 31 & 1:
            self._header(value & 7, (value >> 4) & 0xF)
        elif self.receive == "fill":
            slot = self.slots[self.filling]
            slot["words"].append(value)
            if len(slot["words"]) == self.map_words:
                slot["complete"] = True
                self.filling = None
                self.receive = "done"
        elif self.receive == "discard":
            # A map dropped at its header still owns its TR*15 data words.
            self.discard_left -= 1
            if self.discard_left == 0:
                self.receive = "done"
        elif self.receive == "done":
            self.extra += 1

    def stripe_start(self, stream, frame, stripe):
        """Start a stripe and return its entries (TR x 30) or None."""
        if stripe == 0:
            self.last_started[stream] = frame

            # The previous stripe's map goes uncounted, because it was used.
            if (self.in_use is not None
                    and self._key(self.in_use) != (stream, frame)):
                self.slots[self.in_use] = None
            for index, slot in enumerate(self.slots):
                if (slot is not None and slot["complete"]
                        and slot["stream"] == stream and slot["frame"] != frame):
                    self.slots[index] = None
                    self.dropped += 1

        held = [index for index, slot in enumerate(self.slots)
                if slot is not None and slot["complete"]
                and self._key(index) == (stream, frame)]
        if not held:
            self.in_use = None
            self.misses = min(self.misses + 1, COUNTER_MAX)
            return None

        # Two complete maps of one frame are not expected; the newer one wins.
        self.in_use = max(held, key=lambda index: self.slots[index]["order"])
        return self._entries(self.in_use, stripe)

    def _key(self, index):
        slot = self.slots[index]
        if slot is None:
            return None
        return (slot["stream"], slot["frame"])

    def _cut_short(self):
        if self.filling is not None:
            self.slots[self.filling] = None
            self.filling = None
            self.short += 1

    def _header(self, stream, frame):
        self._cut_short()
        if self.last_started.get(stream) == frame:
            self.dropped += 1
            self.receive = "discard"
            self.discard_left = self.map_words
            return

        if None in self.slots:
            index = self.slots.index(None)
        else:
            # The in-use mark stays on the last started stripe's map until the
            # next stripe starts. With no map in use the older map goes.
            candidates = [i for i in (0, 1) if i != self.in_use]
            index = min(candidates, key=lambda i: self.slots[i]["order"])
            self.dropped += 1

        self.headers += 1
        self.slots[index] = {"stream": stream, "frame": frame, "words": [],
                             "complete": False, "order": self.headers}
        self.filling = index
        self.receive = "fill"

    def _entries(self, index, stripe):
        words = self.slots[index]["words"]
        flat = [(word >> (4 * k)) & 0xF for word in words
                for k in range(ENTRIES_PER_WORD)]
        frame_map = np.array(flat, dtype=np.int64).reshape(self.bands, FRAME_TILES)
        first = STRIPE_TILES * stripe
        return frame_map[:, first:first + STRIPE_TILES]
