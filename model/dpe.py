from dataclasses import dataclass, field

import numpy as np

MARGIN = 128
BAND_LINES = 8
BLOCK = 8
DEFAULT_RANGE = 96
DISPARITY_RANGES = (96, 112, 128)

MONO_LINE_ERR = 0x01
COLOR_LINE_ERR = 0x02
MONO_SOF_DROP = 0x04
COLOR_SOF_DROP = 0x08
UNPAIRED = 0x10
WIDTH_REJECT = 0x20

# Cost given to an excluded candidate, above any real 14-bit cost
EXCLUDED = 1 << 20


@dataclass(frozen=True)
class FrameConfig:
    width: int = 640
    threshold: int = 16
    gain: int = 1024
    offset: int = 0

    def __post_init__(self):
        if self.width % 8 or not 136 <= self.width <= 640:
            raise ValueError(f"STRIPE_WIDTH {self.width} is not a multiple of 8 in 136..640")
        if not 0 <= self.threshold <= 63:
            raise ValueError(f"THRESHOLD {self.threshold} does not fit 6 bits")
        if not 0 <= self.gain <= 4095:
            raise ValueError(f"GAIN {self.gain} does not fit 12 bits")
        if not -512 <= self.offset <= 511:
            raise ValueError(f"OFFSET {self.offset} does not fit 10 signed bits")


@dataclass
class BandMatch:
    dcm: np.ndarray        # per color block
    cost: np.ndarray       # Ccm(b, dcm(b))
    texture: np.ndarray
    dmc: np.ndarray        # per mono block
    valid: np.ndarray      # per block, margin blocks false


@dataclass
class Band:
    tag: tuple
    config: FrameConfig
    match: BandMatch


@dataclass
class CameraStream:
    bands: dict = field(default_factory=dict)
    frame: int = -1        # last frame started, -1 before the first TUSER
    band: int = 0          # band being received in that frame
    partial: bool = False
    line_error: bool = False
    sof_drop: bool = False


@dataclass
class SegmentResult:
    output: np.ndarray     # encoded output beats
    status: int
    bands: list
    pending: list          # tags completed by one camera that the other can still complete


# BEAT ENCODING

def encode_input(tuser, tlast, pixel):
    return (np.asarray(tuser, dtype=np.int64) << 11) | (np.asarray(tlast, dtype=np.int64) << 10) | np.asarray(pixel, dtype=np.int64)


def decode_input(words):
    words = np.asarray(words, dtype=np.int64)
    return list(zip(((words >> 11) & 1).tolist(), ((words >> 10) & 1).tolist(), (words & 0x3FF).tolist()))


def decode_output(words):
    words = np.asarray(words, dtype=np.int64)
    return list(zip(((words >> 12) & 1).tolist(), ((words >> 11) & 1).tolist(), ((words >> 10) & 1).tolist(), (words & 0x3FF).tolist()))


# ARITHMETIC

def gradients(pixels):
    padded = np.pad(np.asarray(pixels, dtype=np.int64), ((0, 0), (1, 1)), mode="edge")
    return np.clip((padded[:, 2:] - padded[:, :-2]) >> 2, -128, 127)


def block_sums(values, blocks):
    lines = values.shape[-2]
    return values.reshape(values.shape[:-2] + (lines, blocks, BLOCK)).sum(axis=(-3, -1))


def candidate_costs(mono, color, disparity_range=DEFAULT_RANGE):
    """Ccm and Cmc for every candidate and block, with the mask of excluded Cmc candidates."""
    if disparity_range not in DISPARITY_RANGES:
        raise ValueError(f"DISPARITY_RANGE {disparity_range} is not one of {DISPARITY_RANGES}")
    gm = gradients(mono)
    gc = gradients(color)
    width = gm.shape[1]
    blocks = width // BLOCK
    columns = np.arange(width)
    disparities = np.arange(disparity_range)

    # color to mono, margin blocks read clamped columns and are not used
    source = np.clip(columns[None, :] - disparities[:, None], 0, width - 1)
    cost_cm = block_sums(np.abs(gc[:, None, :] - gm[:, source]).transpose(1, 0, 2), blocks)

    # mono to color, excluded candidates read clamped columns
    target = np.clip(columns[None, :] + disparities[:, None], 0, width - 1)
    cost_mc = block_sums(np.abs(gm[:, None, :] - gc[:, target]).transpose(1, 0, 2), blocks)
    block_ends = BLOCK * np.arange(blocks) + BLOCK - 1
    excluded = block_ends[None, :] + disparities[:, None] > width - 1
    texture = block_sums(np.abs(gc), blocks)
    return cost_cm, cost_mc, excluded, texture


def match_band(mono, color, threshold, disparity_range=DEFAULT_RANGE):
    cost_cm, cost_mc, excluded, texture = candidate_costs(mono, color, disparity_range)
    blocks = cost_cm.shape[1]
    dcm = np.argmin(cost_cm, axis=0)
    cost = cost_cm[dcm, np.arange(blocks)]
    dmc = np.argmin(np.where(excluded, EXCLUDED, cost_mc), axis=0)

    # cross-check
    mono_block = (BLOCK * np.arange(blocks) - dcm) // BLOCK
    consistent = np.abs(dmc[np.clip(mono_block, 0, blocks - 1)] - dcm) <= 1
    valid = (cost * 16 <= texture * threshold) & consistent
    valid[: MARGIN // BLOCK] = False
    return BandMatch(dcm=dcm, cost=cost, texture=texture, dmc=dmc, valid=valid)


def transfer(mono, color, match, config):
    mono = np.asarray(mono, dtype=np.int64)
    color = np.asarray(color, dtype=np.int64)
    width = config.width
    columns = np.arange(MARGIN, width)
    disparity = match.dcm[columns // BLOCK]
    valid = match.valid[columns // BLOCK]
    moved = mono[:, columns - disparity]
    corrected = np.clip(((moved * config.gain + 512) >> 10) + config.offset, 0, 1023)
    luma = np.where(valid[None, :], corrected, color[:, columns])
    flag = np.broadcast_to(~valid[None, :], luma.shape).astype(np.int64)
    return luma, flag


# FRAMES AND BANDS

def split_stream(beats, configs):
    stream = CameraStream()
    pixels = []
    width = None
    for tuser, tlast, pixel in beats:
        if tuser:
            if pixels:
                stream.sof_drop = True
            stream.frame += 1
            if stream.frame >= len(configs):
                raise ValueError(f"start of frame {stream.frame} has no configuration")
            width = configs[stream.frame].width
            stream.band = 0
            pixels = []
        elif stream.frame < 0:
            continue
        column = len(pixels) % width
        if bool(tlast) != (column == width - 1):
            stream.line_error = True
        pixels.append(pixel)
        if len(pixels) == BAND_LINES * width:
            stream.bands[(stream.frame, stream.band)] = np.array(pixels, dtype=np.int64).reshape(BAND_LINES, width)
            stream.band += 1
            pixels = []
    stream.partial = bool(pixels)
    return stream


def run_segment(mono_beats, color_beats, configs, disparity_range=DEFAULT_RANGE):
    mono = split_stream(mono_beats, configs)
    color = split_stream(color_beats, configs)
    status = 0
    status |= MONO_LINE_ERR if mono.line_error else 0
    status |= COLOR_LINE_ERR if color.line_error else 0
    status |= MONO_SOF_DROP if mono.sof_drop else 0
    status |= COLOR_SOF_DROP if color.sof_drop else 0

    # pairing by tag
    paired = []
    pending = []
    for tag in sorted(set(mono.bands) | set(color.bands)):
        if tag in mono.bands and tag in color.bands:
            paired.append(tag)
            continue
        other = color if tag in mono.bands else mono
        if other.frame > tag[0]:
            status |= UNPAIRED
        else:
            pending.append(tag)

    # output in tag order
    output = []
    bands = []
    frames_started = set()
    for tag in paired:
        config = configs[tag[0]]
        match = match_band(mono.bands[tag], color.bands[tag], config.threshold, disparity_range)
        luma, flag = transfer(mono.bands[tag], color.bands[tag], match, config)
        tlast = np.zeros(luma.shape, dtype=np.int64)
        tlast[:, -1] = 1
        tuser = np.zeros(luma.shape, dtype=np.int64)
        if tag[0] not in frames_started:
            tuser[0, 0] = 1
            frames_started.add(tag[0])
        output.append(((tuser << 12) | (tlast << 11) | (flag << 10) | luma).ravel())
        bands.append(Band(tag=tag, config=config, match=match))
    words = np.concatenate(output) if output else np.zeros(0, dtype=np.int64)
    return SegmentResult(output=words, status=status, bands=bands, pending=pending)


def run(segments, disparity_range=DEFAULT_RANGE):
    """Each segment holds mono beats, color beats and frame configurations, and a core reset separates segments."""
    return [run_segment(mono, color, configs, disparity_range) for mono, color, configs in segments]
