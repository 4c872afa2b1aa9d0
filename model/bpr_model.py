#!/usr/bin/env python3
# Rusizi-BPR reference model

import argparse
import os
import random
import signal
import sys

BLOCK = 16
WINDOW = 48
HALF_WIDTH = 24
STREAM_ROWS = 23
WINDOW_MARGIN = 13
COST_MAX = 262143
VECTOR_MIN = -2048
VECTOR_MAX = 2047
STEP_SIZES = (4, 2, 1)
PASS_LISTS = ((1, 0), (0, 1), (1, 0), (0, 1))
REVISIONS = ("base", "eco")
RESULT_SUFFIXES = {"base": ".results.hex", "eco": ".results_eco.hex"}

TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

HALF_POSITIVE = (0, 1, 0, 1, 1, 0, 1, 0)

OFFSETS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))

KIND_LIST0 = 0
KIND_LIST1 = 1
KIND_ORIGINAL = 2
KIND_RESERVED = 3


# Interpolation

def clamp_component(value, job_component):
    base = job_component >> 2
    low = max(VECTOR_MIN, 4 * (base - WINDOW_MARGIN))
    high = min(VECTOR_MAX, 4 * base + 51)
    return min(high, max(low, value))


def clamp_vector(vector, job_vector):
    return (clamp_component(vector[0], job_vector[0]),
            clamp_component(vector[1], job_vector[1]))


def window_origin(vector, job_vector):
    x0 = (vector[0] >> 2) - (job_vector[0] >> 2) + WINDOW_MARGIN
    y0 = (vector[1] >> 2) - (job_vector[1] >> 2) + WINDOW_MARGIN
    if not (0 <= x0 <= 25 and 0 <= y0 <= 25):
        raise ValueError("vector %r leaves the window of job vector %r" % (vector, job_vector))
    return x0, y0, vector[0] & 3, vector[1] & 3


def filter_row(row, x0, phase):
    if phase == 0:
        return [16 * sample for sample in row[x0 + 3:x0 + 3 + BLOCK]]
    t0, t1, t2, t3, t4, t5, t6, t7 = TAPS[phase]
    s = row[x0:x0 + BLOCK + 7]
    return [(t0 * s[j] + t1 * s[j + 1] + t2 * s[j + 2] + t3 * s[j + 3]
             + t4 * s[j + 4] + t5 * s[j + 5] + t6 * s[j + 6] + t7 * s[j + 7]) >> 2
            for j in range(BLOCK)]


def row_filter(window, x0, y0, px):
    return [filter_row(window[y0 + r], x0, px) for r in range(STREAM_ROWS)]


def column_filter(rows, py):
    if py == 0:
        return [list(rows[i + 3]) for i in range(BLOCK)]
    t0, t1, t2, t3, t4, t5, t6, t7 = TAPS[py]
    prediction = []
    for i in range(BLOCK):
        prediction.append([(t0 * a0 + t1 * a1 + t2 * a2 + t3 * a3
                            + t4 * a4 + t5 * a5 + t6 * a6 + t7 * a7) >> 6
                           for a0, a1, a2, a3, a4, a5, a6, a7 in zip(*rows[i:i + 8])])
    return prediction


def predict(window, vector, job_vector):
    x0, y0, px, py = window_origin(vector, job_vector)
    return column_filter(row_filter(window, x0, y0, px), py)


# Target, residual and SATD

def target(original, prediction):
    return [[(32 * o - q + 1) >> 1 for o, q in zip(orow, qrow)]
            for orow, qrow in zip(original, prediction)]


def residual(target_block, prediction):
    return [[(2 * t - p + 16) >> 5 for t, p in zip(trow, prow)]
            for trow, prow in zip(target_block, prediction)]


def hadamard8(a0, a1, a2, a3, a4, a5, a6, a7):
    b0 = a0 + a1
    b1 = a0 - a1
    b2 = a2 + a3
    b3 = a2 - a3
    b4 = a4 + a5
    b5 = a4 - a5
    b6 = a6 + a7
    b7 = a6 - a7
    c0 = b0 + b2
    c1 = b1 + b3
    c2 = b0 - b2
    c3 = b1 - b3
    c4 = b4 + b6
    c5 = b5 + b7
    c6 = b4 - b6
    c7 = b5 - b7
    return (c0 + c4, c1 + c5, c2 + c6, c3 + c7, c0 - c4, c1 - c5, c2 - c6, c3 - c7)


def quadrant_sums(error):
    # transform rows, then columns of each quadrant
    rows = [hadamard8(*row[0:8]) + hadamard8(*row[8:16]) for row in error]
    sums = []
    for top in (0, 8):
        for left in (0, 8):
            total = 0
            for v in range(left, left + 8):
                column = hadamard8(*[rows[top + u][v] for u in range(8)])
                total += sum(abs(c) for c in column)
            sums.append(total)
    return sums


def satd(error):
    raw = quadrant_sums(error)
    return sum((s + 2) >> 2 for s in raw), raw


# Vector-difference bits and cost

def code_bits(difference):
    k = 2 * difference if difference > 0 else 1 - 2 * difference
    return 2 * k.bit_length() - 1


def vector_bits(vector, predictor):
    return code_bits(vector[0] - predictor[0]) + code_bits(vector[1] - predictor[1])


def cost(satd_value, lam, bits):
    return min(COST_MAX, satd_value + ((lam * bits) >> 4))


# Running best

def replaces(revision, index, cost_value, length, best_cost, best_length):
    # the incumbent always holds a lower index than the candidate, so it keeps a full tie
    if index == 0 or cost_value < best_cost:
        return True
    return revision == "eco" and cost_value == best_cost and length < best_length


# Job

class Job:
    def __init__(self, vectors, predictors, lam, pass_cap):
        self.vectors = tuple(tuple(v) for v in vectors)
        self.predictors = tuple(tuple(p) for p in predictors)
        self.lam = lam
        self.pass_cap = pass_cap


class Refiner:
    def __init__(self, windows, original, job, trace=None, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % (revision,))
        self.windows = windows
        self.original = original
        self.job = job
        self.trace = trace
        self.revision = revision
        self.rows = {}
        self.predictions = {}
        self.extremes = {"row": [0, 0], "prediction": [0, 0], "target": [0, 0]}

    def widen(self, name, block):
        low = min(min(row) for row in block)
        high = max(max(row) for row in block)
        extremes = self.extremes[name]
        extremes[:] = [min(extremes[0], low), max(extremes[1], high)]

    def filtered_row(self, refined, r, x0, px):
        key = (refined, r, x0, px)
        row = self.rows.get(key)
        if row is None:
            row = filter_row(self.windows[refined][r], x0, px)
            self.rows[key] = row
            self.widen("row", [row])
        return row

    def prediction(self, refined, vector):
        key = (refined, vector)
        block = self.predictions.get(key)
        if block is None:
            x0, y0, px, py = window_origin(vector, self.job.vectors[refined])
            rows = [self.filtered_row(refined, y0 + r, x0, px) for r in range(STREAM_ROWS)]
            block = column_filter(rows, py)
            self.predictions[key] = block
            self.widen("prediction", block)
        return block

    def replaces(self, index, cost_value, length, best_cost, best_length):
        return replaces(self.revision, index, cost_value, length, best_cost, best_length)

    def evaluate(self, target_block, refined, vector, other_bits):
        error = residual(target_block, self.prediction(refined, vector))
        satd_value, raw = satd(error)
        bits = vector_bits(vector, self.job.predictors[refined]) + other_bits
        return satd_value, raw, bits, cost(satd_value, self.job.lam, bits)

    def run(self):
        job = self.job
        current = list(job.vectors)
        best_cost = None
        best_length = None
        for pass_number in range(1, job.pass_cap + 1):
            refined, fixed = PASS_LISTS[pass_number - 1]
            fixed_prediction = self.prediction(fixed, current[fixed])
            target_block = target(self.original, fixed_prediction)
            self.widen("target", target_block)
            other_bits = vector_bits(current[fixed], job.predictors[fixed])
            if self.trace:
                self.trace({"event": "pass", "pass": pass_number, "refined": refined,
                            "fixed": fixed, "fixed_vector": current[fixed]})

            best = current[refined]
            for step in STEP_SIZES:
                centre = best
                candidates = [(0, centre, centre)] if step == 4 else []
                for index, (dx, dy) in enumerate(OFFSETS, 1):
                    wanted = (centre[0] + dx * step, centre[1] + dy * step)
                    candidates.append((index, wanted, clamp_vector(wanted, job.vectors[refined])))

                for index, wanted, vector in candidates:
                    satd_value, raw, bits, candidate_cost = self.evaluate(
                        target_block, refined, vector, other_bits)
                    length = vector_bits(vector, job.predictors[refined])
                    incumbent = (best, best_cost, best_length)
                    taken = self.replaces(index, candidate_cost, length, best_cost, best_length)
                    if taken:
                        best = vector
                        best_cost = candidate_cost
                        best_length = length
                    if self.trace:
                        self.trace({"event": "candidate", "pass": pass_number, "step": step,
                                    "index": index, "wanted": wanted, "vector": vector,
                                    "satd": satd_value, "raw": raw, "bits": bits,
                                    "length": length, "cost": candidate_cost,
                                    "incumbent": incumbent, "taken": taken, "best": best,
                                    "best_cost": best_cost, "best_length": best_length})
            current[refined] = best
        return current[0], current[1], best_cost


def refine(window0, window1, original, job, trace=None, revision="base"):
    return Refiner((window0, window1), original, job, trace, revision).run()


# Port words

def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def pack_fields(values, width=12):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def job_word(job):
    fields = list(job.vectors[0]) + list(job.vectors[1])
    fields += list(job.predictors[0]) + list(job.predictors[1])
    return pack_fields(fields) | (job.lam << 96) | ((job.pass_cap - 1) << 112)


def parse_job_word(word):
    fields = [signed12(word >> (12 * position)) for position in range(8)]
    return Job(((fields[0], fields[1]), (fields[2], fields[3])),
               ((fields[4], fields[5]), (fields[6], fields[7])),
               (word >> 96) & 0xFFFF, ((word >> 112) & 3) + 1)


def result_word(vector0, vector1, cost_value):
    return pack_fields(list(vector0) + list(vector1)) | (cost_value << 48)


def block_beats(window0, window1, original):
    beats = {KIND_LIST0: [], KIND_LIST1: [], KIND_ORIGINAL: []}
    for kind, window in ((KIND_LIST0, window0), (KIND_LIST1, window1)):
        for row in window:
            beats[kind].append(pack_fields(row[:HALF_WIDTH], 10))
            beats[kind].append(pack_fields(row[HALF_WIDTH:], 10))
    beats[KIND_ORIGINAL] = [pack_fields(row, 10) for row in original]
    return beats


def fill_word(kind, data, last):
    return data | (kind << 256) | (int(last) << 258)


def parse_fill_words(words):
    blocks = []
    pending = {KIND_LIST0: [], KIND_LIST1: [], KIND_ORIGINAL: [], KIND_RESERVED: []}
    for word in words:
        kind = (word >> 256) & 3
        pending[kind].append(word & ((1 << 256) - 1))
        if (word >> 258) & 1:
            blocks.append(decode_block(pending))
            pending = {KIND_LIST0: [], KIND_LIST1: [], KIND_ORIGINAL: [], KIND_RESERVED: []}
    return blocks


def unpack_samples(data, count):
    return [(data >> (10 * i)) & 0x3FF for i in range(count)]


def decode_block(beats):
    windows = []
    for kind in (KIND_LIST0, KIND_LIST1):
        halves = [unpack_samples(data, HALF_WIDTH) for data in beats[kind]]
        windows.append([halves[2 * r] + halves[2 * r + 1] for r in range(WINDOW)])
    original = [unpack_samples(data, BLOCK) for data in beats[KIND_ORIGINAL]]
    return windows[0], windows[1], original


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


# Trace

def format_vector(vector):
    return "(%5d,%5d)" % vector


def print_record(record):
    if record["event"] == "pass":
        print("pass %d refines list %d, list %d fixed at %s"
              % (record["pass"], record["refined"], record["fixed"],
                 format_vector(record["fixed_vector"])))
        return
    clamped = "" if record["wanted"] == record["vector"] else "  clamped from %s" % (
        format_vector(record["wanted"]),)
    print("pass %d step %d index %d vector %s satd %6d bits %3d length %2d cost %6d  best %s %6d"
          "  raw %s%s"
          % (record["pass"], record["step"], record["index"], format_vector(record["vector"]),
             record["satd"], record["bits"], record["length"], record["cost"],
             format_vector(record["best"]), record["best_cost"],
             "/".join(str(s) for s in record["raw"]), clamped))


def trace_case(cases, name, number, revision="base"):
    jobs = read_hex(os.path.join(cases, name + ".jobs.hex"))
    blocks = parse_fill_words(read_hex(os.path.join(cases, name + ".fill.hex")))
    results_name = name + RESULT_SUFFIXES[revision]
    results = read_hex(os.path.join(cases, results_name))
    job = parse_job_word(jobs[number])
    print("job %d of %s: list 0 %s predictor %s, list 1 %s predictor %s, lambda 0x%04x, pass cap %d"
          % (number, name, format_vector(job.vectors[0]), format_vector(job.predictors[0]),
             format_vector(job.vectors[1]), format_vector(job.predictors[1]), job.lam,
             job.pass_cap))
    window0, window1, original = blocks[number]
    vector0, vector1, cost_value = refine(window0, window1, original, job, print_record, revision)
    word = result_word(vector0, vector1, cost_value)
    print("%s result list 0 %s list 1 %s cost %d word %024x"
          % (revision, format_vector(vector0), format_vector(vector1), cost_value, word))
    if word != results[number]:
        print("MISMATCH: %s holds %024x" % (results_name, results[number]))
        return 1
    return 0


# Self-check

def hadamard_matrix():
    matrix = [[1]]
    while len(matrix) < 8:
        matrix = ([row + row for row in matrix] + [row + [-x for x in row] for row in matrix])
    return matrix


def matrix_satd(error):
    h = hadamard_matrix()
    total = 0
    for top in (0, 8):
        for left in (0, 8):
            block = [row[left:left + 8] for row in error[top:top + 8]]
            he = [[sum(h[u][k] * block[k][v] for k in range(8)) for v in range(8)] for u in range(8)]
            c = [[sum(he[u][k] * h[k][v] for k in range(8)) for v in range(8)] for u in range(8)]
            total += (sum(abs(x) for row in c for x in row) + 2) >> 2
    return total


def hevc_prediction(window, x0, y0, px, py):
    # direct form of the HEVC fractional sample interpolation at bit depth 10
    def sample(r, c):
        return window[y0 + 3 + r][x0 + 3 + c]

    def horizontal(r, c):
        return sum(TAPS[px][k] * sample(r, c + k - 3) for k in range(8))

    prediction = []
    for i in range(BLOCK):
        row = []
        for j in range(BLOCK):
            if px == 0 and py == 0:
                row.append(sample(i, j) << 4)
            elif py == 0:
                row.append(horizontal(i, j) >> 2)
            elif px == 0:
                row.append(sum(TAPS[py][k] * sample(i + k - 3, j) for k in range(8)) >> 2)
            else:
                row.append(sum(TAPS[py][k] * (horizontal(i + k - 3, j) >> 2)
                               for k in range(8)) >> 6)
        prediction.append(row)
    return prediction


def overshoot_window():
    # period-8 0/1023 tile that meets the positive taps of both filters at once
    return [[1023 if HALF_POSITIVE[r % 8] == HALF_POSITIVE[c % 8] else 0 for c in range(WINDOW)]
            for r in range(WINDOW)]


def selftest():
    checks = []

    def check(name, got, want):
        checks.append((name, got, want))
        print("%-44s got %-10s want %-10s %s" % (name, got, want, "ok" if got == want else "FAIL"))

    check("b(0)", code_bits(0), 1)
    check("b(+1)", code_bits(1), 3)
    check("b(-1)", code_bits(-1), 3)
    check("b(+2)", code_bits(2), 5)
    check("b(+4095)", code_bits(4095), 25)
    check("b(-4095)", code_bits(-4095), 25)

    for level in (-33, -1, 0, 1, 31, 32, 33, 2078):
        check("flat residual %d" % level, satd([[level] * BLOCK for _ in range(BLOCK)])[0],
              64 * abs(level))

    generator = random.Random(1)
    for trial in range(20):
        error = [[generator.randint(-2078, 2078) for _ in range(BLOCK)] for _ in range(BLOCK)]
        check("fast Hadamard, trial %d" % trial, satd(error)[0], matrix_satd(error))

    window = [[generator.randrange(1024) for _ in range(WINDOW)] for _ in range(WINDOW)]
    for px in range(4):
        for py in range(4):
            x0, y0 = generator.randrange(26), generator.randrange(26)
            check("HEVC prediction, phase %d,%d" % (px, py),
                  column_filter(row_filter(window, x0, y0, px), py) == hevc_prediction(
                      window, x0, y0, px, py), True)

    tile = overshoot_window()
    rows = row_filter(tile, 0, 0, 2)
    prediction = column_filter(rows, 2)
    check("row filter minimum", min(min(row) for row in rows), -6138)
    check("row filter maximum", max(max(row) for row in rows), 22506)
    check("prediction minimum", min(min(row) for row in prediction), -16880)
    check("prediction maximum", max(max(row) for row in prediction), 33247)
    check("stored prediction fits 16 bits", -32768 <= 33247 - 8192 <= 32767, True)
    check("target maximum", target([[1023]], [[-16880]])[0][0], 24808)
    check("target minimum", target([[0]], [[33247]])[0][0], -16623)
    check("residual maximum", residual([[24808]], [[-16880]])[0][0], 2078)
    check("residual minimum", residual([[-16623]], [[33247]])[0][0], -2078)
    check("cost ceiling", cost(262000, 0xFFFF, 100), COST_MAX)
    check("base keeps a tie with a shorter code", replaces("base", 3, 900, 2, 900, 6), False)
    check("ECO takes a tie with a shorter code", replaces("eco", 3, 900, 2, 900, 6), True)
    check("ECO keeps a tie with a longer code", replaces("eco", 3, 900, 8, 900, 6), False)
    check("ECO keeps a tie with an equal code", replaces("eco", 3, 900, 6, 900, 6), False)
    check("ECO takes a shorter code at the ceiling", replaces("eco", 8, COST_MAX, 2, COST_MAX, 4), True)
    check("ECO keeps a cheaper incumbent", replaces("eco", 1, 901, 2, 900, 50), False)
    check("centre starts the running best", replaces("eco", 0, COST_MAX, 50, 0, 2), True)
    check("clamp at +2047", clamp_component(2051, 2047), 2047)
    check("clamp at -2048", clamp_component(-2052, -2048), -2048)
    check("window clamp", clamp_component(4 * 20 + 60, 4 * 20 + 3), 4 * 20 + 51)

    failures = [name for name, got, want in checks if got != want]
    print("%d checks, %d failed" % (len(checks), len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Rusizi-BPR reference model")
    parser.add_argument("--selftest", action="store_true", help="check values from the specification")
    parser.add_argument("--trace", nargs=2, metavar=("NAME", "JOB"),
                        help="print every candidate of job JOB (from 0) of case set NAME")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base, or eco for the equal-cost tie-break on code length")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases"))
    arguments = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    if arguments.selftest:
        return selftest()
    if arguments.trace:
        return trace_case(arguments.cases, arguments.trace[0], int(arguments.trace[1]),
                          arguments.revision)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
