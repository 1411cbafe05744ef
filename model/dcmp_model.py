import bisect
from collections import Counter, defaultdict

# FORMAT
SLICES = 8
LANES = 3
PIX_LANES = SLICES * LANES
ROW_PIXELS = 1024
DOSE_BITS = 10
DOSE_MASK = (1 << DOSE_BITS) - 1
BEAT_BITS = 256
HEADER_ENTRIES = 42
HEADER_END = 0x3f
MAX_LENGTH = 16
TABLE_WORDS = 256

# PRODUCER TIMING
LANE_START_STEP = 20  # cycles between the first pixels of lanes k and k + 1
SPACING = 4           # a slice at most once in any four consecutive payload beats

# SYMBOL KINDS
RESIDUAL = 0
RUN = 1
ZERO_ROW = 2
ESCAPE = 3
JUNK = 4              # 16 one bits, above LIMIT[16] when the top of the code space is left free

RUN_LENGTHS = (2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 28, 32, 40, 48, 56, 64,
               80, 96, 112, 128, 160, 192, 224, 256, 320, 384, 448, 512, 640, 768, 896, 1024)

# REGISTER MAP
BROADCAST = 0xf000
SYMBOL_OFFSET = 0x000
ROWS_OFFSET = 0x400
ESCAPE_OFFSET = 0x408
LIMIT_OFFSET = 0x440
BASE_OFFSET = 0x480


def med(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def row_residuals(row, above):
    out = [0] * ROW_PIXELS
    a = c = 0
    for x in range(ROW_PIXELS):
        b = above[x]
        if c >= a and c >= b:
            p = a if a < b else b
        elif c <= a and c <= b:
            p = a if a > b else b
        else:
            p = a + b - c
        d = row[x]
        out[x] = (d - p) & DOSE_MASK
        a = d
        c = b
    return out


def symbol_word(symbol):
    kind, value = symbol
    if kind == RESIDUAL:
        return value & DOSE_MASK
    if kind == RUN:
        return (RUN << 30) | (value - 1)
    return kind << 30


def split_run(length, run_lengths):
    pieces = []
    while length >= 2 and run_lengths:
        index = bisect.bisect_right(run_lengths, length) - 1
        if index < 0:
            break
        pieces.append(run_lengths[index])
        length -= run_lengths[index]
    return pieces, length


# TOKENS
# A token is (kind, value, pixels, dose). Residuals that miss the symbol table
# become escapes in finalize_tokens, once the table is known.

def tokenize_row(row, above, run_lengths=RUN_LENGTHS, junk_columns=()):
    residual = row_residuals(row, above)
    tail = ROW_PIXELS
    while tail > 0 and row[tail - 1] == 0:
        tail -= 1
    lengths = sorted(run_lengths)
    tokens = []
    x = 0
    while x < ROW_PIXELS:
        if x == tail:
            tokens.append((ZERO_ROW, 0, ROW_PIXELS - x, 0))
            break
        if x in junk_columns:
            if residual[x] != 0:
                raise ValueError("junk code word placed on a pixel with a nonzero residual")
            tokens.append((JUNK, 0, 1, row[x]))
            x += 1
            continue
        if residual[x] == 0:
            end = x
            while end < tail and residual[end] == 0 and end not in junk_columns:
                end += 1
            pieces, rest = split_run(end - x, lengths)
            for piece in pieces:
                tokens.append((RUN, piece, piece, 0))
            for column in range(end - rest, end):
                tokens.append((RESIDUAL, 0, 1, row[column]))
            x = end
            continue
        tokens.append((RESIDUAL, residual[x], 1, row[x]))
        x += 1
    return tokens


def tokenize_stripe(stripe, run_lengths=RUN_LENGTHS, junk=()):
    above = [0] * ROW_PIXELS
    rows = []
    for y, row in enumerate(stripe):
        if len(row) != ROW_PIXELS:
            raise ValueError("row %d has %d pixels" % (y, len(row)))
        columns = {x for (r, x) in junk if r == y}
        rows.append(tokenize_row(row, above, run_lengths, columns))
        above = row
    return rows


def finalize_tokens(token_rows, residual_set):
    out = []
    for tokens in token_rows:
        row = []
        for token in tokens:
            if token[0] == RESIDUAL and token[1] not in residual_set:
                row.append((ESCAPE, 0, 1, token[3]))
            else:
                row.append(token)
        out.append(row)
    return out


def token_symbol(token):
    kind, value = token[0], token[1]
    if kind in (RESIDUAL, RUN):
        return (kind, value)
    return (kind, 0)


# LENGTH-LIMITED HUFFMAN CODE

def code_lengths(weights, limit=MAX_LENGTH):
    """Package-merge: optimal lengths of at most `limit` bits for positive weights."""
    count = len(weights)
    if count == 0:
        return []
    if count == 1:
        return [1]
    if count > (1 << limit):
        raise ValueError("too many symbols for %d-bit codes" % limit)
    leaves = sorted(((w, (i,)) for i, w in enumerate(weights)), key=lambda item: item[0])
    items = list(leaves)
    for _ in range(limit - 1):
        packages = [(items[k][0] + items[k + 1][0], items[k][1] + items[k + 1][1])
                    for k in range(0, len(items) - 1, 2)]
        items = sorted(leaves + packages, key=lambda item: item[0])
    lengths = [0] * count
    for _, members in items[:2 * count - 2]:
        for i in members:
            lengths[i] += 1
    return lengths


class CodeTable:
    """Canonical code with its LIMIT, BASE, escape and symbol table images."""

    def __init__(self, counts, residual_set, reserve_top=False, lengths=None):
        """lengths, when given, fixes the code length of every symbol of counts; counts then only orders
        the symbols of one length, so the most counted symbol of the shortest length gets the all-zero code."""
        self.residual_set = set(residual_set)
        symbols = sorted(counts)
        weights = [2 * counts[s] for s in symbols]
        phantom = (9, 0)
        if reserve_top:
            # A phantom symbol of the lowest weight takes the last code of the
            # longest length and is then dropped, so W = 0xffff matches no length.
            symbols.append(phantom)
            weights.append(1)
        if lengths is None:
            lengths = dict(zip(symbols, code_lengths(weights)))
        else:
            lengths = dict(lengths)
            if reserve_top:
                lengths[phantom] = MAX_LENGTH
            if sum(2.0 ** -lengths[s] for s in symbols) > 1.0:
                raise ValueError("code lengths break the Kraft inequality")
        order = sorted(symbols, key=lambda s: (lengths[s], s == phantom, -counts.get(s, 0), s))

        self.count = [0] * (MAX_LENGTH + 1)
        for s in order:
            if s != phantom:
                self.count[lengths[s]] += 1
        self.first_code = [0] * (MAX_LENGTH + 2)
        self.first_index = [0] * (MAX_LENGTH + 2)
        code = 0
        index = 0
        for length in range(1, MAX_LENGTH + 1):
            self.first_code[length] = code
            self.first_index[length] = index
            code = (code + self.count[length]) << 1
            index += self.count[length]
        if index > TABLE_WORDS:
            raise ValueError("%d symbols do not fit the symbol table" % index)

        self.symbols = [s for s in order if s != phantom]
        self.lengths = {s: lengths[s] for s in self.symbols}
        self.codes = {}
        for position, s in enumerate(self.symbols):
            length = lengths[s]
            self.codes[s] = self.first_code[length] + position - self.first_index[length]
        self.bits = {s: format(self.codes[s], "0%db" % self.lengths[s]) for s in self.symbols}

        self.limit = [((self.first_code[l] + self.count[l]) << (MAX_LENGTH - l)) for l in range(1, MAX_LENGTH + 1)]
        self.base = [(self.first_index[l] - self.first_code[l]) % TABLE_WORDS for l in range(1, MAX_LENGTH + 1)]
        self.words = [symbol_word(s) for s in self.symbols]
        self.words += [0] * (TABLE_WORDS - len(self.words))
        escape = (ESCAPE, 0)
        if escape in self.codes:
            self.escape_code = self.codes[escape]
            self.escape_length = self.lengths[escape]
        else:
            self.escape_code = 0
            self.escape_length = 0
        self.check()

    def check(self):
        for i in range(1, MAX_LENGTH):
            if self.limit[i] < self.limit[i - 1]:
                raise AssertionError("LIMIT decreases at length %d" % (i + 1))
        for position, s in enumerate(self.symbols):
            length = self.lengths[s]
            low = self.codes[s] << (MAX_LENGTH - length)
            high = low | ((1 << (MAX_LENGTH - length)) - 1)
            for window in (low, high):
                found = match_length(self.limit, window)
                index = ((window >> (MAX_LENGTH - found)) + self.base[found - 1]) % TABLE_WORDS if found else None
                if found != length or index != position:
                    raise AssertionError("code of %r decodes to length %r index %r" % (s, found, index))

    def escape_register(self):
        return (self.escape_length << 16) | self.escape_code

    def run_lengths(self):
        return sorted(value for kind, value in self.symbols if kind == RUN)

    def token_length(self, token):
        return len(self.token_bits(token))

    def token_bits(self, token):
        kind = token[0]
        if kind == JUNK:
            return "1" * MAX_LENGTH
        bits = self.bits[token_symbol(token)]
        if kind == ESCAPE:
            bits += format(token[3], "0%db" % DOSE_BITS)
        return bits


def match_length(limit, window):
    for length in range(1, MAX_LENGTH + 1):
        if window < limit[length - 1]:
            return length
    return 0


def build_code(token_stripes, min_count=2, max_residuals=None, reserve_top=False):
    residual_counts = Counter()
    other_counts = Counter()
    for token_rows in token_stripes:
        for tokens in token_rows:
            for token in tokens:
                if token[0] == RESIDUAL:
                    residual_counts[token[1]] += 1
                elif token[0] != JUNK:
                    other_counts[token_symbol(token)] += 1

    room = TABLE_WORDS - len(other_counts) - 1
    if max_residuals is not None:
        room = min(room, max_residuals)
    ranked = sorted(residual_counts, key=lambda r: (-residual_counts[r], r))
    residual_set = [r for r in ranked if residual_counts[r] >= min_count][:room]

    final = [finalize_tokens(rows, set(residual_set)) for rows in token_stripes]
    counts = Counter()
    for token_rows in final:
        for tokens in token_rows:
            for token in tokens:
                if token[0] != JUNK:
                    counts[token_symbol(token)] += 1
    return CodeTable(counts, residual_set, reserve_top), final


# LANE STREAMS

class LaneStream:
    """One lane's code stream for one frame, padded to whole beats."""

    def __init__(self, lane, token_rows, code):
        self.lane = lane
        parts = []
        self.token_bit = []
        self.token_pixel = []
        self.row_end_kind = []
        self.row_end_bit = []     # bit after the row's last code word
        self.row_last_bit = []    # first bit of the row's last code word
        bit = 0
        pixel = 0
        for tokens in token_rows:
            for token in tokens:
                text = code.token_bits(token)
                self.token_bit.append(bit)
                self.token_pixel.append(pixel)
                parts.append(text)
                bit += len(text)
                pixel += token[2]
            self.row_end_kind.append(tokens[-1][0])
            self.row_end_bit.append(bit)
            self.row_last_bit.append(self.token_bit[-1])
        self.pixels = pixel
        bits = "".join(parts)
        bits += "0" * (-len(bits) % BEAT_BITS)
        self.beats = [int(bits[i:i + BEAT_BITS], 2) for i in range(0, len(bits), BEAT_BITS)]

    def need_cycle(self, beat):
        token = bisect.bisect_right(self.token_bit, beat * BEAT_BITS) - 1
        return LANE_START_STEP * self.lane + self.token_pixel[token]

    def end_cycle(self):
        return LANE_START_STEP * self.lane + self.pixels


def lane_streams(token_rows, code):
    streams = []
    for lane in range(LANES):
        rows = token_rows[lane::LANES]
        streams.append(LaneStream(lane, rows, code) if rows else None)
    return streams


# LINK

def payload_schedule(frames):
    """Payload beats as (need, slice, lane, data, frame), by frame and then by the cycle their first bit is needed."""
    items = []
    start = 0
    for frame, streams in enumerate(frames):
        end = start
        for slice_index, lanes in enumerate(streams):
            for stream in lanes:
                if stream is None:
                    continue
                for j, data in enumerate(stream.beats):
                    items.append((start + stream.need_cycle(j), slice_index, stream.lane, data, frame))
                end = max(end, start + stream.end_cycle())
        start = end
    items.sort(key=lambda item: (item[4], item[0]))
    return items


def frame_runs(items):
    runs = []
    for item in items:
        if runs and runs[-1][0][4] == item[4]:
            runs[-1].append(item)
        else:
            runs.append([item])
    return runs


# Each frame is ordered on its own, because a frame's stream starts with a new group. The spacing
# rule still looks back across the frame boundary.
def order_spaced(items):
    out = []
    for pending in frame_runs(items):
        while pending:
            recent = {item[1] for item in out[-(SPACING - 1):]}
            pick = 0
            for i, item in enumerate(pending):
                if item[1] not in recent:
                    pick = i
                    break
            out.append(pending.pop(pick))
    return out


def order_clumped(items, rng, shortest=3, longest=6):
    """Need order, but one slice takes 3 to 6 beats in a row, and the next run goes to another slice."""
    out = []
    previous = None
    for pending in frame_runs(items):
        while pending:
            slice_index = next((item[1] for item in pending if item[1] != previous), pending[0][1])
            take = rng.randint(shortest, longest)
            chosen = [i for i, item in enumerate(pending) if item[1] == slice_index][:take]
            out.extend(pending[i] for i in chosen)
            for i in reversed(chosen):
                pending.pop(i)
            previous = slice_index
    return out


def spacing_violations(order):
    return sum(1 for i, item in enumerate(order)
               if item[1] in {other[1] for other in order[max(0, i - SPACING + 1):i]})


def header_beat(entries):
    value = 0
    for j in range(HEADER_ENTRIES):
        entry = entries[j] if j < len(entries) else HEADER_END
        value |= entry << (BEAT_BITS - 6 - 6 * j)
    return value


def header_entries(beat):
    entries = []
    for j in range(HEADER_ENTRIES):
        entry = (beat >> (BEAT_BITS - 6 - 6 * j)) & 0x3f
        if entry == HEADER_END:
            break
        entries.append(entry)
    return entries


def link_beats(order, empty_groups=(), extra_entries=None):
    """Headers and payloads, each frame starting with a new group whose header has strm_first.

    Each order item is (need, slice, lane, data, frame). empty_groups holds (frame, group) pairs, each
    adding a header with no entries before that group of the frame, or after its last group when the
    group is None.
    extra_entries maps a frame to entries that its last header names but that are never sent.
    Returns the beats, their strm_first flags and the link index of every order item.
    """
    extra_entries = extra_entries or {}
    beats = []
    firsts = []
    where = [None] * len(order)
    seen = set()
    tagged = [item + (i,) for i, item in enumerate(order)]
    for run in frame_runs(tagged):
        frame = run[0][4]
        if frame in seen:
            raise ValueError("frame %d is not contiguous in the link order" % frame)
        seen.add(frame)
        groups = [run[k:k + HEADER_ENTRIES] for k in range(0, len(run), HEADER_ENTRIES)]
        first = True
        for g in range(len(groups) + 1):
            key = (frame, None if g == len(groups) else g)
            for _ in range(list(empty_groups).count(key)):
                beats.append(header_beat([]))
                firsts.append(first)
                first = False
            if g == len(groups):
                break
            entries = [(item[1] << 3) | item[2] for item in groups[g]]
            if g == len(groups) - 1:
                entries += extra_entries.get(frame, [])
            if len(entries) > HEADER_ENTRIES:
                raise ValueError("frame %d: %d entries do not fit one header" % (frame, len(entries)))
            beats.append(header_beat(entries))
            firsts.append(first)
            first = False
            for item in groups[g]:
                where[item[5]] = len(beats)
                beats.append(item[3])
                firsts.append(False)
    return beats, firsts, where


# REGISTER WRITES

def register_writes(code, rows, base_address=BROADCAST, words=TABLE_WORDS):
    writes = []
    for i, word in enumerate(code.words[:words]):
        writes.append((base_address + SYMBOL_OFFSET + 4 * i, word))
    if rows is not None:
        writes.append((base_address + ROWS_OFFSET, rows - 1))
    writes.append((base_address + ESCAPE_OFFSET, code.escape_register()))
    for l in range(MAX_LENGTH):
        writes.append((base_address + LIMIT_OFFSET + 4 * l, code.limit[l]))
    for l in range(MAX_LENGTH):
        writes.append((base_address + BASE_OFFSET + 4 * l, code.base[l]))
    return writes


# DECODER

class SliceRegisters:
    def __init__(self):
        self.symbols = [None] * TABLE_WORDS  # no reset value
        self.rows = 0
        self.escape = 0
        self.limit = [0] * MAX_LENGTH
        self.base = [0] * MAX_LENGTH

    def write(self, offset, data):
        if offset < ROWS_OFFSET:
            self.symbols[offset >> 2] = data & 0xffffffff
        elif offset == ROWS_OFFSET:
            self.rows = data & 0xfff
        elif offset == ESCAPE_OFFSET:
            self.escape = data & 0x1fffff
        elif LIMIT_OFFSET <= offset < LIMIT_OFFSET + 4 * MAX_LENGTH:
            self.limit[(offset - LIMIT_OFFSET) >> 2] = data & 0x1ffff
        elif BASE_OFFSET <= offset < BASE_OFFSET + 4 * MAX_LENGTH:
            self.base[(offset - BASE_OFFSET) >> 2] = data & 0xff


def load_registers(writes):
    slices = [SliceRegisters() for _ in range(SLICES)]
    for address, data in writes:
        if address >= BROADCAST:
            for regs in slices:
                regs.write(address - BROADCAST, data)
        elif address >= 0x1000 and (address >> 12) - 1 < SLICES:
            slices[(address >> 12) - 1].write(address & 0xfff, data)
    return slices


def split_link(beats, firsts):
    """Route payload beats to (slice, lane) as the distributor does.

    Beats before the first one with strm_first are dropped. A beat with strm_first is always a header,
    and ends a group that still owed payload beats (a cut group).
    """
    lanes = defaultdict(list)
    dropped = 0
    cut = 0
    owed = None
    for data, first in zip(beats, firsts):
        if first:
            if owed:
                cut += 1
            owed = header_entries(data)
        elif owed is None:
            continue
        elif not owed:
            owed = header_entries(data)
        else:
            entry = owed.pop(0)
            slice_index, lane = entry >> 3, entry & 7
            if lane >= LANES:
                dropped += 1
            else:
                lanes[(slice_index, lane)].append(data)
    if owed:
        raise ValueError("stream ends inside a group")
    return lanes, dropped, cut


class DecodeErrors:
    def __init__(self):
        self.code = [0] * SLICES
        self.symbol = [0] * SLICES
        self.run = [0] * SLICES
        self.lane = 0
        self.group = 0


def decode_row(bits, pos, above, regs, errors, slice_index):
    limit = regs.limit
    base = regs.base
    symbols = regs.symbols
    # A LENGTH above 16 is kept in the register but turns escapes off, as 0 does.
    escape_length = (regs.escape >> 16) & 0x1f
    if escape_length > MAX_LENGTH:
        escape_length = 0
    escape_bits = format(regs.escape & 0xffff, "016b")[MAX_LENGTH - escape_length:] if escape_length else ""
    row = [0] * ROW_PIXELS
    x = 0
    a = c = 0
    while x < ROW_PIXELS:
        if pos + MAX_LENGTH + DOSE_BITS > len(bits):
            bits += "0" * (pos + MAX_LENGTH + DOSE_BITS - len(bits))
        dose = None
        residual = 0
        pixels = 1
        if escape_length and bits.startswith(escape_bits, pos):
            pos += escape_length
            dose = int(bits[pos:pos + DOSE_BITS], 2)
            pos += DOSE_BITS
        else:
            window = int(bits[pos:pos + MAX_LENGTH], 2)
            length = match_length(limit, window)
            if length == 0:
                pos += MAX_LENGTH
                errors.code[slice_index] += 1
            else:
                pos += length
                word = symbols[((window >> (MAX_LENGTH - length)) + base[length - 1]) % TABLE_WORDS]
                if word is None:
                    raise ValueError("symbol table entry read before it was written")
                kind = word >> 30
                if kind == RESIDUAL:
                    residual = word & DOSE_MASK
                elif kind == RUN:
                    pixels = (word & DOSE_MASK) + 1
                    if x + pixels > ROW_PIXELS:
                        pixels = ROW_PIXELS - x
                        errors.run[slice_index] += 1
                elif kind == ZERO_ROW:
                    pixels = ROW_PIXELS - x
                    dose = 0
                else:
                    errors.symbol[slice_index] += 1
        for _ in range(pixels):
            b = above[x]
            if dose is None:
                if c >= a and c >= b:
                    p = a if a < b else b
                elif c <= a and c <= b:
                    p = a if a > b else b
                else:
                    p = a + b - c
                d = (p + residual) & DOSE_MASK
            else:
                d = dose
            row[x] = d
            a = d
            c = b
            x += 1
    return row, pos


def decode(beats, firsts, writes, frames):
    """Pixels of every pixel lane as (row, dose) in output order, and the error counts."""
    regs = load_registers(writes)
    routed, dropped, cut = split_link(beats, firsts)
    errors = DecodeErrors()
    errors.lane = dropped
    errors.group = cut
    # Bits past the last beat read as zeros.
    bits = {key: "".join(format(beat, "0256b") for beat in value) + "0" * 32 for key, value in routed.items()}
    position = defaultdict(int)
    pixels = [[] for _ in range(PIX_LANES)]
    for _ in range(frames):
        for slice_index in range(SLICES):
            rows = regs[slice_index].rows + 1
            above = [0] * ROW_PIXELS
            for r in range(rows):
                lane = r % LANES
                key = (slice_index, lane)
                row, position[key] = decode_row(bits.get(key, "0" * 32), position[key], above,
                                                regs[slice_index], errors, slice_index)
                pixels[LANES * slice_index + lane].extend((r, d) for d in row)
                above = row
            for lane in range(min(LANES, rows)):
                key = (slice_index, lane)
                position[key] += -position[key] % BEAT_BITS
    return pixels, errors


def expected_pixels(images):
    """Pixels that a correct decode of these frames gives, in the same layout as decode()."""
    pixels = [[] for _ in range(PIX_LANES)]
    for stripes in images:
        for slice_index, stripe in enumerate(stripes):
            for r, row in enumerate(stripe):
                pixels[LANES * slice_index + r % LANES].extend((r, d) for d in row)
    return pixels


# WHOLE CASE

class EncodedCase:
    def __init__(self, images, rows, order="spaced", rng=None, min_count=2, max_residuals=None,
                 run_lengths=RUN_LENGTHS, junk_code=None, junk_lane=None, codes=None, empty_groups=(),
                 extra_entries=None):
        """images[f][s] is the stripe of slice s in frame f, a list of rows of doses.

        junk_code = (frame, slice, row, column) replaces that pixel's code by 16 one
        bits, and junk_lane = (slice, lane, position, data) adds a payload beat for
        a missing lane before payload beat `position`. codes, when given, is one
        CodeTable for each slice, used as it is instead of a code built from the
        images. empty_groups and extra_entries are passed to link_beats.
        """
        self.images = images
        self.rows = rows
        self.frames = len(images)
        self.pixels = self.frames * SLICES * rows * ROW_PIXELS
        token_stripes = []
        for f, stripes in enumerate(images):
            if len(stripes) != SLICES:
                raise ValueError("frame %d has %d stripes" % (f, len(stripes)))
            for s, stripe in enumerate(stripes):
                if len(stripe) != rows:
                    raise ValueError("stripe %d of frame %d has %d rows" % (s, f, len(stripe)))
                junk = ()
                if junk_code and junk_code[:2] == (f, s):
                    junk = (junk_code[2:],)
                lengths = codes[s].run_lengths() if codes else run_lengths
                token_stripes.append(tokenize_stripe(stripe, lengths, junk))

        if codes:
            if len(codes) != SLICES:
                raise ValueError("%d codes for %d slices" % (len(codes), SLICES))
            self.codes = list(codes)
            final = [finalize_tokens(rows_tokens, self.codes[i % SLICES].residual_set)
                     for i, rows_tokens in enumerate(token_stripes)]
        else:
            code, final = build_code(token_stripes, min_count, max_residuals, reserve_top=junk_code is not None)
            self.codes = [code] * SLICES
        self.code = self.codes[0]
        self.tokens = [final[f * SLICES:(f + 1) * SLICES] for f in range(self.frames)]
        self.streams = [[lane_streams(stripe_tokens, self.codes[s]) for s, stripe_tokens in enumerate(frame_tokens)]
                        for frame_tokens in self.tokens]

        schedule = payload_schedule(self.streams)
        if order == "spaced":
            self.order = order_spaced(schedule)
        elif order == "clumped":
            self.order = order_clumped(schedule, rng)
        else:
            raise ValueError("unknown order %r" % order)
        if junk_lane:
            slice_index, lane, position, data = junk_lane
            self.order.insert(position, (None, slice_index, lane, data, self.order[position][4]))

        if codes:
            self.writes = [(BROADCAST + ROWS_OFFSET, rows - 1)]
            for s, code in enumerate(self.codes):
                self.writes += register_writes(code, None, 0x1000 * (s + 1), len(code.symbols))
        else:
            self.writes = register_writes(self.code, rows)
        self.beats, self.firsts, self.item_beat = link_beats(self.order, empty_groups, extra_entries)
        self.headers = len(self.beats) - len(self.order)
        self.expected_code_errors = [0] * SLICES
        self.expected_lane_errors = 0
        self.expected_group_errors = len(extra_entries or {})
        if junk_code:
            self.expected_code_errors[junk_code[1]] = 1
        if junk_lane:
            self.expected_lane_errors = 1

    def stream_bits_per_kpixel(self):
        numerator = BEAT_BITS * len(self.beats) * 1000
        return (2 * numerator + self.pixels) // (2 * self.pixels)

    def symbol_counts(self):
        counts = Counter()
        for frame_tokens in self.tokens:
            for stripe_tokens in frame_tokens:
                for tokens in stripe_tokens:
                    for token in tokens:
                        counts[token[0]] += 1
        return counts
