# ============================================================================
# csc_model.py : reference model of the Marbach-CSC tile compressor
# ============================================================================

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TILE_SIZE        = 8
CHANNELS         = 4
GROUPS           = 16
HEADER_BITS      = 160
SECTOR_BITS      = 256
RAW_THRESHOLD    = 1792
RAW_CODE         = 8
ADDRESS_BITS     = 40
LINE_BITS        = 36
SLOTS_PER_LINE   = 32
CACHE_SETS       = 256
OPEN_LINES       = 4

BEAT_MASK        = (1 << 256) - 1
LINE_MASK        = (1 << 128) - 1


class DecodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tile beats and samples
# ----------------------------------------------------------------------------

def beats_to_samples(beats):
    """Return samples[y][x][c] from the 8 beats of a tile."""
    samples = []
    for y in range(TILE_SIZE):
        row = []
        for x in range(TILE_SIZE):
            pixel = (beats[y] >> (32 * x)) & 0xFFFFFFFF
            row.append([(pixel >> (8 * c)) & 0xFF for c in range(CHANNELS)])
        samples.append(row)
    return samples


def samples_to_beats(samples):
    beats = []
    for y in range(TILE_SIZE):
        beat = 0
        for x in range(TILE_SIZE):
            for c in range(CHANNELS):
                beat |= (samples[y][x][c] & 0xFF) << (32 * x + 8 * c)
        beats.append(beat)
    return beats


# ----------------------------------------------------------------------------
# Plane and prediction
# ----------------------------------------------------------------------------

def gradient(far, near):
    # Python floor division rounds toward minus infinity, as required.
    return (256 * (far - near)) // 7


def plane(a0, a1, a2):
    return gradient(a1, a0), gradient(a2, a0)


def predict(a0, gx, gy, x, y):
    return ((256 * a0 + gx * x + gy * y + 128) // 256) % 256


def prediction_grid(a0, a1, a2):
    gx, gy = plane(a0, a1, a2)
    return [[predict(a0, gx, gy, x, y) for x in range(TILE_SIZE)] for y in range(TILE_SIZE)]


def anchors(samples, c):
    return samples[0][0][c], samples[0][7][c], samples[7][0][c]


# ----------------------------------------------------------------------------
# Residuals and zigzag
# ----------------------------------------------------------------------------

def residual(p, pred):
    s = (p - pred) % 256
    return s - 256 if s >= 128 else s


def zigzag(s):
    return 2 * s if s >= 0 else -2 * s - 1


def unzigzag(z):
    return z >> 1 if (z & 1) == 0 else -((z + 1) >> 1)


def width_of(z):
    return z.bit_length()


def group_of(x, y, c):
    block = 2 * (y // 4) + (x // 4)
    return 4 * block + c


def residual_grid(samples):
    """Return z[y][x][c] for a tile."""
    z = [[[0] * CHANNELS for _ in range(TILE_SIZE)] for _ in range(TILE_SIZE)]
    for c in range(CHANNELS):
        prediction = prediction_grid(*anchors(samples, c))
        for y in range(TILE_SIZE):
            for x in range(TILE_SIZE):
                z[y][x][c] = zigzag(residual(samples[y][x][c], prediction[y][x]))
    return z


def widths_of(z):
    widths = [0] * GROUPS
    for y in range(TILE_SIZE):
        for x in range(TILE_SIZE):
            for c in range(CHANNELS):
                g = group_of(x, y, c)
                widths[g] = max(widths[g], width_of(z[y][x][c]))
    return widths


def stream_length(widths):
    return HEADER_BITS + 16 * sum(widths)


def tile_code(length):
    if length > RAW_THRESHOLD:
        return RAW_CODE
    return (length + SECTOR_BITS - 1) // SECTOR_BITS


# ----------------------------------------------------------------------------
# Stream layout
# ----------------------------------------------------------------------------

def field_layout(widths):
    """Yield (offset, x, y, c, width) for every residual, in stream order."""
    offset = HEADER_BITS
    for y in range(TILE_SIZE):
        for f in range(8):
            h = f // 4
            c = f % 4
            w = widths[4 * (2 * (y // 4) + h) + c]
            for i in range(4):
                yield offset, 4 * h + i, y, c, w
                offset += w


def build_stream(samples, z, widths):
    stream = 0
    for c in range(CHANNELS):
        for j, value in enumerate(anchors(samples, c)):
            stream |= value << (8 * (3 * c + j))
    for g in range(GROUPS):
        stream |= widths[g] << (96 + 4 * g)
    for offset, x, y, c, w in field_layout(widths):
        stream |= z[y][x][c] << offset
    return stream


def split_sectors(stream, count):
    return [(stream >> (SECTOR_BITS * k)) & BEAT_MASK for k in range(count)]


def join_sectors(sectors):
    stream = 0
    for k, sector in enumerate(sectors):
        stream |= sector << (SECTOR_BITS * k)
    return stream


# ----------------------------------------------------------------------------
# Tile compression
# ----------------------------------------------------------------------------

class CompressedTile:
    def __init__(self, beats, widths, length, code, sectors):
        self.beats = beats
        self.widths = widths
        self.length = length
        self.code = code
        self.sectors = sectors


def compress(beats):
    samples = beats_to_samples(beats)
    z = residual_grid(samples)
    widths = widths_of(z)
    length = stream_length(widths)
    code = tile_code(length)
    if code == RAW_CODE:
        sectors = list(beats)
    else:
        sectors = split_sectors(build_stream(samples, z, widths), code)
    return CompressedTile(list(beats), widths, length, code, sectors)


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def decompress(sectors, code):
    """Rebuild the 8 beats of a tile from its sectors and code."""
    if code < 1 or code > RAW_CODE:
        raise DecodeError("code %d is not a tile code" % code)
    if len(sectors) != code:
        raise DecodeError("%d sectors for code %d" % (len(sectors), code))
    if code == RAW_CODE:
        return list(sectors)

    stream = join_sectors(sectors)
    widths = [(stream >> (96 + 4 * g)) & 0xF for g in range(GROUPS)]
    if max(widths) > 8:
        raise DecodeError("width over 8")
    length = stream_length(widths)
    if tile_code(length) != code:
        raise DecodeError("stream of %d bits does not match code %d" % (length, code))
    if stream >> length:
        raise DecodeError("stream bits past T are not zero")

    predictions = []
    for c in range(CHANNELS):
        a = [(stream >> (8 * (3 * c + j))) & 0xFF for j in range(3)]
        predictions.append(prediction_grid(*a))

    samples = [[[0] * CHANNELS for _ in range(TILE_SIZE)] for _ in range(TILE_SIZE)]
    for offset, x, y, c, w in field_layout(widths):
        z = (stream >> offset) & ((1 << w) - 1)
        samples[y][x][c] = (predictions[c][y][x] + unzigzag(z)) % 256

    # The anchors are sent twice, in the header and as residuals of zero.
    for c in range(CHANNELS):
        a = [(stream >> (8 * (3 * c + j))) & 0xFF for j in range(3)]
        if (samples[0][0][c], samples[0][7][c], samples[7][0][c]) != tuple(a):
            raise DecodeError("anchor of channel %d disagrees with its residual" % c)
    return samples_to_beats(samples)


def check_lossless(beats, sectors, code):
    """Raise DecodeError unless the sectors decode back to the beats."""
    decoded = decompress(sectors, code)
    if decoded != list(beats):
        raise DecodeError("decoded tile differs from the original")


# ----------------------------------------------------------------------------
# Sector and metadata addresses
# ----------------------------------------------------------------------------

def tile_base(surface_base, index):
    return ((surface_base & ~0xFF) + 256 * index) % (1 << ADDRESS_BITS)


def sector_byte_address(surface_base, index, k):
    return tile_base(surface_base, index) + 32 * k


def sector_address(surface_base, index, k):
    """wrN_addr, byte address [39:5]."""
    return sector_byte_address(surface_base, index, k) >> 5


def line_address(metadata_base, index):
    """md_req_addr, byte address [39:4]."""
    return ((metadata_base >> 4) + index // SLOTS_PER_LINE) % (1 << LINE_BITS)


def line_slot(index):
    return index % SLOTS_PER_LINE


# ----------------------------------------------------------------------------
# Configuration packets
# ----------------------------------------------------------------------------

def encode_config(load_surface=False, load_metadata=False, flush=False,
                  surface_base=0, metadata_base=0):
    beat = int(load_surface) | (int(load_metadata) << 1) | (int(flush) << 2)
    beat |= (surface_base % (1 << ADDRESS_BITS)) << 64
    beat |= (metadata_base % (1 << ADDRESS_BITS)) << 128
    return beat


def decode_config(beat):
    """Return the fields of a packet, bases with their ignored bits cleared."""
    address_mask = (1 << ADDRESS_BITS) - 1
    return {
        "load_surface":  bool(beat & 1),
        "load_metadata": bool(beat & 2),
        "flush":         bool(beat & 4),
        "surface_base":  (beat >> 64) & address_mask & ~0xFF,
        "metadata_base": (beat >> 128) & address_mask & ~0xF,
    }


# ----------------------------------------------------------------------------
# Metadata lines
# ----------------------------------------------------------------------------

def merge_code(line_value, slot, code):
    shift = 4 * slot
    return (line_value & ~(0xF << shift) & LINE_MASK) | ((code & 0xF) << shift)


def line_codes(line_value):
    return [(line_value >> (4 * s)) & 0xF for s in range(SLOTS_PER_LINE)]


def set_index(line):
    return (line & 0xFF) ^ ((line >> 8) & 0xFF)


class MetadataMemory:
    """Metadata memory seen through the cache.

    image(): what a reader of the cache sees after the merges, which is also
    memory after a flush. The cache organisation of the specification,
    section 7, is played out in order to give the write-backs and fills on
    md_req and the memory image before a flush.
    """

    def __init__(self, initial=None, default=0):
        self.memory = dict(initial or {})
        self.default = default & LINE_MASK
        self.requests = []
        self.tags = [[None, None] for _ in range(CACHE_SETS)]
        self.valid = [[False, False] for _ in range(CACHE_SETS)]
        self.dirty = [[False, False] for _ in range(CACHE_SETS)]
        self.data = [[0, 0] for _ in range(CACHE_SETS)]
        self.lru = [0] * CACHE_SETS
        self.open = []

    # memory side
    def read_memory(self, line):
        return self.memory.get(line, self.default)

    def write_back(self, line, value):
        self.requests.append(("write", line, value))
        self.memory[line] = value

    def fill(self, line):
        self.requests.append(("fill", line, 0))
        return self.read_memory(line)

    # cache side
    def find_way(self, line):
        index = set_index(line)
        for way in range(2):
            if self.valid[index][way] and self.tags[index][way] == line:
                return way
        return None

    def close(self, entry):
        index = set_index(entry["line"])
        way = entry["way"]
        self.data[index][way] = entry["data"]
        if entry["dirty"]:
            self.dirty[index][way] = True
        self.open.remove(entry)

    def open_line(self, line):
        if len(self.open) == OPEN_LINES:
            self.close(self.open[0])

        index = set_index(line)
        way = self.find_way(line)
        if way is not None:
            data = self.data[index][way]
        else:
            way = self.lru[index]
            for entry in list(self.open):
                if set_index(entry["line"]) == index and entry["way"] == way:
                    self.close(entry)
            if self.valid[index][way] and self.dirty[index][way]:
                self.write_back(self.tags[index][way], self.data[index][way])
            self.tags[index][way] = line
            self.valid[index][way] = True
            self.dirty[index][way] = False
            data = self.fill(line)
            self.data[index][way] = data
        self.lru[index] = 1 - way

        entry = {"line": line, "way": way, "data": data, "dirty": False}
        self.open.append(entry)
        return entry

    def merge(self, line, slot, code):
        entry = None
        for candidate in self.open:
            if candidate["line"] == line:
                entry = candidate
        if entry is None:
            entry = self.open_line(line)
        else:
            self.open.remove(entry)
            self.open.append(entry)
        entry["data"] = merge_code(entry["data"], slot, code)
        entry["dirty"] = True

    def run(self, merges):
        for line, slot, code in merges:
            self.merge(line, slot, code)
        return self.memory_image()

    def flush(self):
        for entry in self.open:
            index = set_index(entry["line"])
            self.data[index][entry["way"]] = entry["data"]
            if entry["dirty"]:
                self.dirty[index][entry["way"]] = True
            entry["dirty"] = False
        for index in range(CACHE_SETS):
            for way in range(2):
                if self.valid[index][way] and self.dirty[index][way]:
                    self.write_back(self.tags[index][way], self.data[index][way])
                    self.dirty[index][way] = False
        return self.memory_image()

    def memory_image(self):
        return dict(self.memory)

    def image(self):
        view = dict(self.memory)
        for index in range(CACHE_SETS):
            for way in range(2):
                if self.valid[index][way]:
                    view[self.tags[index][way]] = self.data[index][way]
        for entry in self.open:
            view[entry["line"]] = entry["data"]
        return view


def metadata_after_flush(initial, default, merges):
    """Memory after the merges and a flush, without the cache."""
    image = dict(initial)
    for line, slot, code in merges:
        image[line] = merge_code(image.get(line, default), slot, code)
    return image
