# Misty-DC reference model

BLANK = 0x108080
LINE_PIXELS = 1280
LIST_BUFFER_WORDS = 8
BEATS_PER_ENTRY = 25
LIST_BURST_BEATS = 8
QUEUE_ENTRIES_PER_ACTIVE_SLOT = 16
RESET_SLOT_TABLE = 0x8DDDDDDD
RESET_BACKGROUND = 0x108080

OP_NOP = 0x0
OP_SOURCE = 0x1
OP_FORMAT = 0x2
OP_WINDOW = 0x3
OP_ALPHA = 0x4
OP_CLUT = 0x5
OP_WAIT = 0x6
OP_END = 0x7

PAL2 = 0
PAL4 = 1
PAL8 = 2
RLE8 = 3
DYUV = 4

DYUV_DELTAS = (0, 1, 2, 4, 8, 16, 32, 64, -128, -64, -32, -16, -8, -4, -2, -1)

RESET_SHADOW = {
    "addr": 0,
    "stride": 0,
    "rle_beats": 0,
    "fmt": PAL8,
    "x_start": 0,
    "width": 0,
    "alpha": 255,
}


class ModelError(Exception):
    pass


# command encoding

def command(opcode, fields=0):
    return (opcode << 60) | fields


def source(addr, stride=0, rle_beats=0):
    return command(OP_SOURCE, (addr & 0xFFFFFFF8) | ((stride & 0x1FFF) << 35) | ((rle_beats & 0xFFF) << 48))


def format_command(fmt):
    return command(OP_FORMAT, fmt & 0x7)


def window(x_start, width):
    return command(OP_WINDOW, (x_start & 0x7FF) | ((width & 0x7FF) << 16))


def alpha_command(alpha):
    return command(OP_ALPHA, alpha & 0xFF)


def wait(line):
    return command(OP_WAIT, line & 0x7FF)


def end():
    return command(OP_END)


def clut_load(index, entries):
    words = [command(OP_CLUT, (index & 0xFF) | ((len(entries) & 0x1FF) << 8))]
    for k in range(0, len(entries), 2):
        low = entries[k]
        high = entries[k + 1] if k + 1 < len(entries) else 0
        words.append(low | (high << 32))
    return words


def clut_entry(alpha, y, cb, cr):
    return (alpha << 24) | (y << 16) | (cb << 8) | cr


# pixel arithmetic

def saturate(value):
    return max(0, min(255, value))


def blend_component(pixel, under, pixel_alpha, plane_alpha):
    plane_weight = plane_alpha + (plane_alpha >> 7)
    effective = (pixel_alpha * plane_weight) >> 8
    weight = effective + (effective >> 7)
    return (pixel * weight + under * (256 - weight)) >> 8


def blend(under, colour, pixel_alpha, plane_alpha):
    result = 0
    for shift in (16, 8, 0):
        top = (colour >> shift) & 0xFF
        bottom = (under >> shift) & 0xFF
        result |= blend_component(top, bottom, pixel_alpha, plane_alpha) << shift
    return result


def dyuv_decode(pairs):
    y = 16
    cb = 128
    cr = 128
    pixels = []
    for pair in pairs:
        y = saturate(y + DYUV_DELTAS[pair & 0xF])
        even = y
        y = saturate(y + DYUV_DELTAS[(pair >> 4) & 0xF])
        odd = y
        cb = saturate(cb + DYUV_DELTAS[(pair >> 8) & 0xF])
        cr = saturate(cr + DYUV_DELTAS[(pair >> 12) & 0xF])
        pixels.append((even << 16) | (cb << 8) | cr)
        pixels.append((odd << 16) | (cb << 8) | cr)
    return pixels


def rle_decode(codes, width):
    indices = []
    for code in codes:
        if len(indices) >= width:
            break
        run = ((code >> 8) & 0xFF) + 1
        indices.extend([code & 0xFF] * min(run, width - len(indices)))
    return indices


def bits_per_pixel(fmt):
    return {PAL2: 2, PAL4: 4, PAL8: 8, DYUV: 8}[fmt]


def line_words(state):
    if state["fmt"] == RLE8:
        return state["rle_beats"]
    return (state["width"] * bits_per_pixel(state["fmt"]) + 63) // 64


# memory image

class Memory:
    def __init__(self):
        self.words = {}

    def write(self, byte_address, values):
        if byte_address % 8:
            raise ModelError("unaligned address 0x%x" % byte_address)
        for k, value in enumerate(values):
            self.words[byte_address // 8 + k] = value & 0xFFFFFFFFFFFFFFFF

    def read(self, byte_address):
        index = byte_address // 8
        if index not in self.words:
            raise ModelError("read of undefined memory at 0x%x" % byte_address)
        return self.words[index]

    def hex_lines(self):
        lines = []
        previous = None
        for index in sorted(self.words):
            if previous is None or index != previous + 1:
                lines.append("@%x" % index)
            lines.append("%016x" % self.words[index])
            previous = index
        return lines


# line decode

def decode_line(memory, state, clut, pixel_budget):
    """Return 1280 entries of (colour, alpha) or None for a plane line."""
    fmt = state["fmt"]
    width = state["width"]
    words = min(line_words(state), pixel_budget)
    data = [memory.read(state["addr"] + 8 * k) for k in range(words)]
    colours = [None] * width

    # expand palette and run-length indices
    if fmt in (PAL2, PAL4, PAL8):
        bits = bits_per_pixel(fmt)
        per_word = 64 // bits
        mask = (1 << bits) - 1
        indices = []
        for word in data:
            indices.extend((word >> (bits * k)) & mask for k in range(per_word))
        indices = indices[:width]
    elif fmt == RLE8:
        codes = []
        for word in data:
            codes.extend((word >> (16 * k)) & 0xFFFF for k in range(4))
        indices = rle_decode(codes, width)
    else:
        pairs = []
        for word in data:
            pairs.extend((word >> (16 * k)) & 0xFFFF for k in range(4))
        indices = None
        decoded = dyuv_decode(pairs)[:width]
        for i, colour in enumerate(decoded):
            colours[i] = (colour, 255)

    # look up the palette
    if indices is not None:
        for i, index in enumerate(indices):
            entry = clut[index]
            if entry is None:
                colours[i] = "undefined"
            else:
                colours[i] = (entry & 0xFFFFFF, entry >> 24)

    line = [None] * LINE_PIXELS
    for i, colour in enumerate(colours):
        x = state["x_start"] + i
        if x >= LINE_PIXELS:
            break
        line[x] = colour
    return line


# slot table

def requester_budget(slot_table, arid):
    entries = sum(1 for k in range(16) if (slot_table >> (2 * k)) & 3 == arid)
    return BEATS_PER_ENTRY * entries


# display-list processor

class ListRun:
    """One plane's list processor over one frame under one speed assumption.

    With fast=True every slot gets its whole list budget at once and CLUT
    writes never stall, which bounds the real progress from above. With
    fast=False bursts need room for all their beats and an active slot takes
    only 16 CLUT entries, which is the least that the interface guarantees.
    """

    def __init__(self, memory, base, shadow, clut, timing, list_budget, fast):
        self.memory = memory
        self.base = base
        self.shadow = dict(shadow)
        self.clut = list(clut)
        self.vactive, self.vtotal = timing
        self.list_budget = list_budget
        self.fast = fast
        self.fetch_address = base
        self.read_address = base
        self.buffered = 0
        self.mode = "run"
        self.wait_line = None
        self.clut_index = 0
        self.clut_left = 0
        self.shown = {}
        self.late_active_lines = []

    # command execution

    def next_is_clut_data(self):
        return self.clut_left > 0

    def clut_entries_of_next_word(self):
        return min(2, self.clut_left)

    def execute(self, word, p):
        if self.clut_left:
            for half in range(self.clut_entries_of_next_word()):
                self.clut[self.clut_index] = (word >> (32 * half)) & 0xFFFFFFFF
                self.clut_index = (self.clut_index + 1) & 0xFF
                self.clut_left -= 1
            return
        opcode = word >> 60
        state = self.shadow
        if opcode == OP_NOP:
            pass
        elif opcode == OP_SOURCE:
            state["addr"] = word & 0xFFFFFFF8
            state["stride"] = (word >> 35) & 0x1FFF
            state["rle_beats"] = (word >> 48) & 0xFFF
        elif opcode == OP_FORMAT:
            if word & 0x7 <= DYUV:
                state["fmt"] = word & 0x7
        elif opcode == OP_WINDOW:
            state["x_start"] = word & 0x7FF
            state["width"] = (word >> 16) & 0x7FF
        elif opcode == OP_ALPHA:
            state["alpha"] = word & 0xFF
        elif opcode == OP_CLUT:
            self.clut_index = word & 0xFF
            self.clut_left = (word >> 8) & 0x1FF
        elif opcode == OP_WAIT:
            self.wait_line = word & 0x7FF
            self.mode = "hold"
            self.check_hold(p)
        elif opcode == OP_END:
            self.mode = "end"

    def check_hold(self, p):
        line = self.wait_line
        if line < p:
            self.shadow["addr"] += 8 * self.shadow["stride"]
            self.mode = "run"
        elif line == p:
            self.shown[p] = (dict(self.shadow), list(self.clut))
            self.mode = "wait"

    # line event

    def line_event(self, p):
        if self.mode == "wait":
            self.shadow["addr"] += 8 * self.shadow["stride"]
            self.mode = "run"
        elif self.mode == "run" and p - 1 < self.vactive:
            self.late_active_lines.append(p - 1)
        if self.mode == "hold":
            self.check_hold(p)

    # slot under the fast bound

    def slot_fast(self, p):
        available = self.buffered + self.list_budget
        consumed = 0
        while self.mode == "run" and consumed < available:
            word = self.memory.read(self.read_address)
            self.read_address += 8
            consumed += 1
            self.execute(word, p)
        if self.mode == "end":
            self.buffered = 0
            return
        fetched = min(self.list_budget, consumed + LIST_BUFFER_WORDS - self.buffered)
        self.buffered = self.buffered + fetched - consumed

    # slot under the slow bound

    def slot_slow(self, p, mixer_active):
        budget = self.list_budget
        entries = 0
        stalled = False
        while True:
            progress = False
            while self.mode == "run" and self.buffered and not stalled:
                if mixer_active and self.next_is_clut_data():
                    count = self.clut_entries_of_next_word()
                    if entries + count > QUEUE_ENTRIES_PER_ACTIVE_SLOT:
                        stalled = True
                        break
                    entries += count
                word = self.memory.read(self.read_address)
                self.read_address += 8
                self.buffered -= 1
                self.execute(word, p)
                progress = True
            if self.mode == "end":
                self.buffered = 0
                break
            to_boundary = (4096 - (self.fetch_address % 4096)) // 8
            length = min(LIST_BURST_BEATS, budget, to_boundary)
            if length and LIST_BUFFER_WORDS - self.buffered >= length:
                self.buffered += length
                self.fetch_address += 8 * length
                budget -= length
                progress = True
            if not progress:
                break

    # whole frame

    def run_frame(self):
        for p in range(self.vtotal):
            if p:
                self.line_event(p)
            if self.fast:
                self.slot_fast(p)
            else:
                mixer_active = 1 <= p and p - 1 < self.vactive
                self.slot_slow(p, mixer_active)
        if self.mode == "wait":
            self.shadow["addr"] += 8 * self.shadow["stride"]
        return self


# plane state across frames

class Plane:
    def __init__(self):
        self.shadow = dict(RESET_SHADOW)
        self.clut = [None] * 256

    def core_reset(self):
        self.shadow = dict(RESET_SHADOW)
        self.clut = [None] * 256


def classify_lines(fast_run, slow_run, vactive):
    """Per active line: 'shown', 'transparent' or 'maybe', with the state."""
    result = []
    for x in range(vactive):
        in_fast = x in fast_run.shown
        in_slow = x in slow_run.shown
        if not in_fast:
            result.append(("transparent", None))
            continue
        if in_slow and fast_run.shown[x] != slow_run.shown[x]:
            raise ModelError("line %d state depends on timing" % x)

        # keep one line of margin after a late line, because the slow bound
        # counts whole slots and cannot place the catch-up within one
        recovering = x - 1 in slow_run.late_active_lines
        kind = "shown" if in_slow and not recovering else "maybe"
        result.append((kind, fast_run.shown[x]))
    return result


# whole device

class Model:
    def __init__(self, memory, vactive, vtotal):
        if not 1 <= vactive <= 720 or vtotal < vactive + 2:
            raise ModelError("illegal timing")
        self.memory = memory
        self.vactive = vactive
        self.vtotal = vtotal
        self.planes = [Plane(), Plane()]

    def core_reset(self):
        for plane in self.planes:
            plane.core_reset()

    def plane_lines(self, number, base, slot_table):
        plane = self.planes[number]
        timing = (self.vactive, self.vtotal)
        list_budget = requester_budget(slot_table, 2 * number)
        runs = []
        for fast in (True, False):
            run = ListRun(self.memory, base, plane.shadow, plane.clut, timing, list_budget, fast)
            runs.append(run.run_frame())
        fast_run, slow_run = runs
        if (fast_run.shadow, fast_run.clut) != (slow_run.shadow, slow_run.clut):
            raise ModelError("plane %d state at frame end depends on timing" % number)
        plane.shadow = fast_run.shadow
        plane.clut = fast_run.clut
        classes = classify_lines(fast_run, slow_run, self.vactive)
        pixel_budget = requester_budget(slot_table, 2 * number + 1)
        lines = []
        for kind, snapshot in classes:
            if snapshot is None:
                lines.append((kind, None, 0))
                continue
            state, clut = snapshot
            decoded = decode_line(self.memory, state, clut, pixel_budget)
            lines.append((kind, decoded, state["alpha"]))
        return lines

    def frame(self, enables=(True, True), background=RESET_BACKGROUND,
              slot_table=RESET_SLOT_TABLE, list_bases=(0, 0)):
        """Run one frame from its frame event and return its active lines.

        Each line is a list of 1280 (pix_data, check) pairs.
        """
        planes = []
        for number in (0, 1):
            if enables[number]:
                planes.append(self.plane_lines(number, list_bases[number], slot_table))
            else:
                planes.append([("transparent", None, 0)] * self.vactive)
        lines = []
        for y in range(self.vactive):
            lines.append(mix_line(background, planes[0][y], planes[1][y]))
        return lines


def plane_options(plane_line):
    kind, decoded, plane_alpha = plane_line
    if kind == "transparent":
        return [None]
    if kind == "shown":
        return [(decoded, plane_alpha)]
    return [None, (decoded, plane_alpha)]


def apply_plane(under, option, x):
    if option is None or under is None:
        return under
    decoded, plane_alpha = option
    pixel = decoded[x]
    if pixel is None:
        return under
    if pixel == "undefined":
        return under if plane_alpha == 0 else None
    colour, pixel_alpha = pixel
    return blend(under, colour, pixel_alpha, plane_alpha)


def mix_line(background, plane0, plane1):
    """Mix one line; a pixel that depends on timing or on an unloaded CLUT
    entry is not checked."""
    options0 = plane_options(plane0)
    options1 = plane_options(plane1)
    line = []
    for x in range(LINE_PIXELS):
        values = set()
        for option0 in options0:
            under = apply_plane(background, option0, x)
            for option1 in options1:
                values.add(apply_plane(under, option1, x))
        if len(values) == 1 and None not in values:
            line.append((values.pop(), True))
        else:
            line.append((BLANK, False))
    return line


def blank_frame(vactive, check=True):
    return [[(BLANK, check)] * LINE_PIXELS for _ in range(vactive)]


def expected_lines(frames):
    lines = []
    for frame in frames:
        for line in frame:
            for value, check in line:
                lines.append("%07x" % ((int(check) << 27) | value))
    return lines
