from dataclasses import dataclass

from .fp8 import E4M3, E5M2, FORMAT_NAMES, dot8, fp32_add

LANES = 3
TILES = 8
ROWS = TILES * LANES
BEAT_VALUES = 4
BEATS_PER_COLUMN = ROWS // BEAT_VALUES
MAX_COLUMNS = 128
MAX_CHUNKS = 256 // LANES
MAX_PASSES = 256
ALL_LANES = (1 << ROWS) - 1


@dataclass
class Job:
    columns: int
    chunks: int
    passes: int
    per_batch: int
    wfmt: int
    afmt: int
    lane_en: int
    weights: list
    activations: list

    @property
    def depth(self):
        return 8 * self.chunks

    @property
    def batches(self):
        return -(-self.passes // self.per_batch)

    def check(self):
        if not 1 <= self.columns <= MAX_COLUMNS:
            raise ValueError(f"N = {self.columns} is out of range")
        if not 1 <= self.chunks <= MAX_CHUNKS:
            raise ValueError(f"KC = {self.chunks} is out of range")
        if not 1 <= self.passes <= MAX_PASSES or not 1 <= self.per_batch <= MAX_PASSES:
            raise ValueError("P and R must be 1 to 256")
        if self.wfmt not in (E4M3, E5M2) or self.afmt not in (E4M3, E5M2):
            raise ValueError("unknown format")
        if not 0 <= self.lane_en <= ALL_LANES:
            raise ValueError(f"LANE_EN has {ROWS} bits")

        if len(self.weights) != self.passes:
            raise ValueError("one weight matrix per pass")
        for matrix in self.weights:
            if len(matrix) != self.depth or any(len(row) != self.columns for row in matrix):
                raise ValueError("weights must be K x N")
        if len(self.activations) != self.batches:
            raise ValueError("one activation matrix per batch")
        for matrix in self.activations:
            if len(matrix) != ROWS or any(len(row) != self.depth for row in matrix):
                raise ValueError(f"activations must be {ROWS} x K")

    def shape_register(self):
        return (self.columns - 1) | ((self.chunks - 1) << 8) | (self.wfmt << 16) | (self.afmt << 17)

    def passes_register(self):
        return (self.passes - 1) | ((self.per_batch - 1) << 8)

    def describe(self):
        return (f"N={self.columns} KC={self.chunks} K={self.depth} P={self.passes} R={self.per_batch} "
                f"W={FORMAT_NAMES[self.wfmt]} A={FORMAT_NAMES[self.afmt]} LANE_EN={self.lane_en:08x}")

    def weight_beats(self):
        beats = []
        for matrix in self.weights:
            for chunk in range(self.chunks):
                for column in range(self.columns):
                    beat = 0
                    for j in range(8):
                        beat |= matrix[8 * chunk + j][column] << (8 * j)
                    beats.append(beat)
        return beats

    def activation_words(self):
        words = []
        for matrix in self.activations:
            for tile in range(TILES):
                for chunk in range(self.chunks):
                    for lane in range(LANES):
                        row = LANES * tile + lane
                        word = 0
                        for j in range(8):
                            word |= matrix[row][8 * chunk + j] << (8 * j)
                        words.append(word)
        return words

    def pass_result(self, pass_index):
        weights = self.weights[pass_index]
        activations = self.activations[pass_index // self.per_batch]
        result = []
        for row in range(ROWS):
            if not (self.lane_en >> row) & 1:
                result.append([0] * self.columns)
                continue
            values = []
            for column in range(self.columns):
                accumulator = None
                for chunk in range(self.chunks):
                    span = range(8 * chunk, 8 * chunk + 8)
                    dot = dot8([activations[row][k] for k in span],
                               [weights[k][column] for k in span],
                               self.afmt, self.wfmt)
                    accumulator = dot if accumulator is None else fp32_add(accumulator, dot)
                values.append(accumulator)
            result.append(values)
        return result

    def result_beats(self):
        beats = []
        for pass_index in range(self.passes):
            result = self.pass_result(pass_index)
            for column in range(self.columns):
                for first_row in range(0, ROWS, BEAT_VALUES):
                    beat = 0
                    for i in range(BEAT_VALUES):
                        beat |= result[first_row + i][column] << (32 * i)
                    beats.append(beat)
        return beats

    def weight_beat_count(self):
        return self.passes * self.chunks * self.columns

    def activation_word_count(self):
        return self.batches * TILES * LANES * self.chunks

    def result_beat_count(self):
        return self.passes * BEATS_PER_COLUMN * self.columns

    def pass_cycles(self):
        # below eight columns the spacing rule pads every chunk to eight cycles
        return max(self.columns, 8) * self.chunks
