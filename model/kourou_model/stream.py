# Stream framing, output and counters

from dataclasses import dataclass, field

from . import decoder
from .codec import N

COUNTER_MASK = 0xFFFFFFFF
DEFAULT_CONFIG = 8 | 1 << 4 | 32 << 6 | 4 << 12


@dataclass(frozen=True)
class Config:
    depth: int = 8
    span: int = 1
    cap: int = 32
    round_limit: int = 4

    @property
    def word(self):
        return self.depth | self.span << 4 | self.cap << 6 | self.round_limit << 12

    @classmethod
    def from_word(cls, word):
        return cls(depth=word & 0xF, span=(word >> 4) & 0x3, cap=(word >> 6) & 0x3F,
                   round_limit=(word >> 12) & 0xF)

    def valid(self):
        return (self.depth in decoder.DEPTHS and 1 <= self.span <= 3 and 0 <= self.cap <= 32
                and 1 <= self.round_limit <= 15)


@dataclass
class Block:
    config: Config
    beats: list                      # (data, tlast) as the source sent them, dropped tail included
    kind: str                        # "normal", "short" or "long"
    output: list = field(default_factory=list)    # (data, tlast, tuser)
    result: object = None            # decoder.BlockResult, None for a short block

    @property
    def depth(self):
        return self.config.depth

    @property
    def length_errors(self):
        return 0 if self.kind == "normal" else 1

    @property
    def failed_codewords(self):
        return self.depth if self.kind == "short" else self.result.failed_codewords

    @property
    def corrected_codewords(self):
        return 0 if self.result is None else self.result.corrected_codewords

    @property
    def corrected_symbols(self):
        return 0 if self.result is None else self.result.corrected_symbols

    @property
    def retries(self):
        return 0 if self.result is None else self.result.retries

    @property
    def rounds(self):
        return 0 if self.result is None else self.result.rounds

    @property
    def flags(self):
        return (1 << self.depth) - 1 if self.kind == "short" else self.result.flags


def _config_source(config):
    if callable(config):
        return config
    if isinstance(config, int):
        config = Config.from_word(config)
    return lambda beat_index: config


def frame(beats, config):
    # sample depth at the first byte, span, cap and round limit at the close
    config_at = _config_source(config)
    blocks = []
    index = 0
    while index < len(beats):
        first = index
        depth = config_at(first).depth
        size = N * depth
        while True:
            tlast = beats[index][1]
            count = index - first + 1
            index += 1
            if tlast or count == size or index == len(beats):
                break
        if not tlast and count < size:
            raise ValueError("stream ends inside a block")
        closing = config_at(index - 1)
        settings = Config(depth=depth, span=closing.span, cap=closing.cap, round_limit=closing.round_limit)
        kind = "normal" if count == size and tlast else ("short" if tlast else "long")

        # drop the tail of a long block up to its TLAST
        if kind == "long":
            while index < len(beats) and not beats[index][1]:
                index += 1
            if index == len(beats):
                raise ValueError("stream ends inside a long block's tail")
            index += 1
        blocks.append(Block(config=settings, beats=list(beats[first:index]), kind=kind))
    return blocks


def decode(block, form="ribm"):
    depth = block.depth
    size = N * depth
    data = [byte for byte, _ in block.beats[:size]]

    # zero-fill a short block and send it as received
    if block.kind == "short":
        data += [0] * (size - len(data))
        block.result = None
    else:
        block.result = decoder.decode_block(decoder.deinterleave(data, depth), span=block.config.span,
                                            cap=block.config.cap, round_limit=block.config.round_limit,
                                            form=form)
        data = decoder.interleave(block.result.codewords)
    block.output = [(byte, 0, 0) for byte in data[:-1]] + [(data[-1], 1, block.flags)]
    return block


class Counters:
    NAMES = ("blocks", "failed_codewords", "corrected_codewords", "corrected_symbols", "retries",
             "length_errors")

    def __init__(self):
        self.values = dict.fromkeys(self.NAMES, 0)

    def add(self, block):
        increments = (1, block.failed_codewords, block.corrected_codewords, block.corrected_symbols,
                      block.retries, block.length_errors)
        for name, increment in zip(self.NAMES, increments):
            self.values[name] = (self.values[name] + increment) & COUNTER_MASK

    def __getitem__(self, name):
        return self.values[name]


def run(beats, config, form="ribm"):
    counters = Counters()
    blocks = frame(beats, config)
    for block in blocks:
        decode(block, form)
        counters.add(block)
    return blocks, counters
