# Tile replay scheduler reference model

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

L2_BASE = 0x80_0000_0000
L2_BEATS = 1 << 18
ADDRESS_MASK = (1 << 40) - 1
WORD_MASK = (1 << 64) - 1
WINDOW = 512
CORES = 8
UNFINISHED_BINS = 8

# Read pipeline of the specification (L2 latency and job queue depth)
L2_LATENCY = 32
TILE_JOB_CYCLES = 8
STREAM_RECORDS = 4
QUEUE_SWING = 2
OUTSTANDING_READS = 64
STREAM_FIFO = 16
JOB_QUEUE_DEPTH = 20

ERROR_NAMES = {
    1: "oversize pass",
    2: "bad bin count or reserved field",
    3: "bad record count",
    4: "draw index outside the pass",
    5: "bad word count or reserved field",
    6: "parsed records differ from tile_count",
    7: "AXI error response",
}


class ListError(Exception):
    pass


class Memory:

    def __init__(self):
        self.beats = {}

    def beat_index(self, address):
        index = (address - L2_BASE) >> 5
        if address < L2_BASE or index >= L2_BEATS:
            raise ListError(f"address {address:#x} lies outside L2")
        return index

    def word(self, address):
        beat = self.beats.get(self.beat_index(address), 0)
        return (beat >> (64 * ((address >> 3) & 3))) & WORD_MASK

    def write_word(self, address, value):
        index = self.beat_index(address)
        shift = 64 * ((address >> 3) & 3)
        beat = self.beats.get(index, 0) & ~(WORD_MASK << shift)
        self.beats[index] = beat | ((value & WORD_MASK) << shift)

    def load_hex(self, path):
        index = 0
        for line in Path(path).read_text().splitlines():
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                index = int(line[1:], 16)
                continue
            self.beats[index] = int(line, 16)
            index += 1

    def save_hex(self, path, title):
        lines = [f"// {title}"]
        previous = None
        for index in sorted(self.beats):
            if previous is None or index != previous + 1:
                lines.append(f"@{index:05x}")
            lines.append(f"{self.beats[index]:064x}")
            previous = index
        Path(path).write_text("\n".join(lines) + "\n")


@dataclass
class Draw:
    number: int
    pass_number: int
    index: int
    tag: int
    read_mask: int
    write_mask: int
    tile_count: int
    parsed_records: int = 0
    previous_owner: "Draw | None" = None
    dependencies: list = field(default_factory=list)


@dataclass
class Record:
    position: int
    pass_number: int
    bin_index: int
    tile: int
    draw: Draw
    word_count: int
    word_address: int

    @property
    def sequence(self):
        return self.position % WINDOW

    def header_word(self):
        return (self.sequence
                | self.draw.tag << 9
                | self.draw.index << 16
                | self.tile << 24
                | self.word_count << 40)

    def completion_word(self, core, status):
        return (self.sequence
                | core << 9
                | self.draw.tag << 12
                | self.draw.index << 19
                | (status & 0xFF) << 27
                | (self.position >> 9) << 35)


@dataclass
class Bin:
    pass_number: int
    index: int
    tile: int
    record_count: int
    records: list = field(default_factory=list)


@dataclass
class ReplayError:
    code: int
    pass_number: int
    index: int


@dataclass
class Replay:
    entries: int
    passes: int = 0
    pass_draws: list = field(default_factory=list)
    draws: list = field(default_factory=list)
    bins: list = field(default_factory=list)
    records: list = field(default_factory=list)
    error: ReplayError | None = None

    @property
    def records_before_gap(self):
        return len(self.records)


def conflicts(later, earlier):
    return bool(later.read_mask & earlier.write_mask
                or later.write_mask & earlier.write_mask
                or later.write_mask & earlier.read_mask)


# Parse the list in API order

def parse_list(memory, list_base, entries):
    """Walk the replay list as the block must, stopping at the first error.

    An error is taken in API order: every record ahead of the faulty header,
    bin or record is parsed and returned, and none behind it. A draw's
    record count is checked only at the end of its pass, so a record beyond
    the draw's tile_count is parsed like any other.
    """
    replay = Replay(entries)
    owners = [None] * entries
    tag_base = 0
    header = list_base
    pass_number = 0

    def stop(code, index):
        replay.error = ReplayError(code, pass_number, index & 0xFF)
        return replay

    while True:

        # Check the header
        word0 = memory.word(header)
        first_draw = word0 & 0xFF
        draw_count = (word0 >> 8) & 0xFF
        bin_count = (word0 >> 16) & 0xFFFF
        last = (word0 >> 32) & 1
        if draw_count == 0 or draw_count > entries // 2:
            return stop(1, 0)
        if bin_count == 0 or word0 >> 33:
            return stop(2, 0)
        descriptor_base = memory.word(header + 8) & ADDRESS_MASK
        segment_base = memory.word(header + 16) & ADDRESS_MASK
        next_pass = memory.word(header + 24) & ADDRESS_MASK

        # Open the pass on the next tags of the ring
        draws = []
        for offset in range(draw_count):
            low = memory.word(descriptor_base + 16 * offset)
            high = memory.word(descriptor_base + 16 * offset + 8)
            tag = (tag_base + offset) % entries
            draws.append(Draw(number=len(replay.draws) + offset,
                              pass_number=pass_number,
                              index=(first_draw + offset) % 256,
                              tag=tag,
                              read_mask=low & 0xFFFF_FFFF,
                              write_mask=low >> 32,
                              tile_count=high & 0xFFF,
                              previous_owner=owners[tag]))
        for draw in draws:
            owners[draw.tag] = draw
        tag_base = (tag_base + draw_count) % entries

        # Register each draw against the earlier passes still on the ring
        for draw in draws:
            earlier = [owner for owner in owners
                       if owner is not None and owner.pass_number < pass_number]
            draw.dependencies = sorted(
                (owner for owner in earlier if conflicts(draw, owner)),
                key=lambda owner: owner.number)
        replay.draws.extend(draws)
        replay.pass_draws.append(draws)
        replay.passes += 1

        # Parse the bins and their streams
        for bin_index in range(bin_count):
            entry = memory.word(header + 32 + 8 * bin_index)
            tile = entry & 0xFFFF
            record_count = (entry >> 16) & 0x3F
            stream = header + 32 * (entry >> 32)
            if (entry >> 22) & 0x3FF:
                return stop(2, bin_index)
            if record_count == 0 or record_count > draw_count:
                return stop(3, bin_index)
            this_bin = Bin(pass_number, bin_index, tile, record_count)
            replay.bins.append(this_bin)
            for slot in range(record_count):
                word = memory.word(stream + 8 * slot)
                draw_field = word & 0xFF
                offset = (draw_field - first_draw) % 256
                word_count = (word >> 8) & 0xF
                word_offset = (word >> 12) & 0xFF_FFFF
                if offset >= draw_count:
                    return stop(4, draw_field)
                if word_count == 0 or word >> 36:
                    return stop(5, draw_field)
                draw = draws[offset]
                draw.parsed_records += 1
                record = Record(position=len(replay.records),
                                pass_number=pass_number,
                                bin_index=bin_index,
                                tile=tile,
                                draw=draw,
                                word_count=word_count,
                                word_address=segment_base + 8 * word_offset)
                replay.records.append(record)
                this_bin.records.append(record)

        # Check every draw's count at the end of the pass
        for draw in draws:
            if draw.parsed_records != draw.tile_count:
                return stop(6, draw.index)
        if last:
            return replay
        header = next_pass
        pass_number += 1


# Reference assignment

def reference_assignment(replay, park_mask=0):
    """Assign bins by the affinity and least-loaded rule with ideal cores.

    Memory and cores have no latency: a bin's records reach its core's queue
    when the bin is assigned, a core completes a tile-job when it takes the
    header word, and its port is then busy for the command words. One bin is
    assigned, one tile-job issued and one record returned a cycle, and a pass
    opens once the draws that held its tags have retired.
    """
    bins = replay.bins
    open_cycle = {}
    pass_bins = {}
    for this_bin in bins:
        pass_bins.setdefault(this_bin.pass_number, []).append(this_bin)
    completed = [False] * len(replay.records)
    remaining = {draw.number: draw.parsed_records for draw in replay.draws}
    pass_parsed = set()
    unfinished = [deque() for _ in range(CORES)]
    load = [0] * CORES
    queues = [deque() for _ in range(CORES)]
    port_free = [0] * CORES
    assignment = {}
    next_bin = 0
    next_pass = 0
    released = 0
    total = len(replay.records)
    cycle = 0

    def retired(draw):
        return draw.pass_number in pass_parsed and remaining[draw.number] == 0

    # Mark passes that the error left without bins as parsed
    for pass_number in range(replay.passes):
        if pass_number not in pass_bins:
            pass_parsed.add(pass_number)

    while released < total or next_bin < len(bins):
        cycle += 1
        if cycle > 100 * (total + len(bins)) + 1000:
            raise ListError("reference assignment does not finish")

        # Open the next pass once its tags are free
        if next_pass < replay.passes:
            draws = replay.pass_draws[next_pass]
            if all(draw.previous_owner is None or retired(draw.previous_owner)
                   for draw in draws):
                open_cycle[next_pass] = cycle
                next_pass += 1

        # Assign the next bin
        if next_bin < len(bins):
            this_bin = bins[next_bin]
            last_position = (this_bin.records[-1].position
                             if this_bin.records else released)
            core = None
            if this_bin.pass_number in open_cycle and last_position < released + WINDOW:
                holders = [c for c in range(CORES)
                           if any(tile == this_bin.tile for tile, _ in unfinished[c])]
                if holders:
                    holder = holders[0]
                    if not park_mask >> holder & 1 and len(unfinished[holder]) < UNFINISHED_BINS:
                        core = holder
                else:
                    candidates = [c for c in range(CORES)
                                  if not park_mask >> c & 1
                                  and len(unfinished[c]) < UNFINISHED_BINS]
                    if candidates:
                        core = min(candidates, key=lambda c: (load[c], c))
            if core is not None:
                assignment[(this_bin.pass_number, this_bin.index)] = core
                if this_bin.records:
                    unfinished[core].append([this_bin.tile, len(this_bin.records)])
                load[core] += len(this_bin.records)
                queues[core].extend(this_bin.records)
                next_bin += 1
                pass_done = (next_bin == len(bins)
                             or bins[next_bin].pass_number != this_bin.pass_number)
                if pass_done:
                    pass_parsed.add(this_bin.pass_number)

        # Issue the oldest ready tile-job
        ready = [c for c in range(CORES)
                 if queues[c] and port_free[c] <= cycle
                 and all(retired(d) for d in queues[c][0].draw.dependencies)]
        if ready:
            core = min(ready, key=lambda c: queues[c][0].position)
            record = queues[core].popleft()
            port_free[core] = cycle + 1 + record.word_count
            completed[record.position] = True
            remaining[record.draw.number] -= 1
            load[core] -= 1
            unfinished[core][0][1] -= 1
            if unfinished[core][0][1] == 0:
                unfinished[core].popleft()

        # Return the head record
        if released < total and completed[released]:
            released += 1

    return assignment


# Read budget

@dataclass
class ReadBudget:
    reads_outstanding: int
    stream_reads_outstanding: int
    latency_at_limit: int
    entry_cycles: int
    entries_held: int
    queue_depth: int


def read_budget(l2_latency=L2_LATENCY):
    """Derive the reads and job-queue entries that one beat a cycle needs.

    A read is outstanding for the AR register, L2 and the R port register.
    A job-queue entry is held from the grant of its record's stream read to
    the issue of its tile-job, and a core takes a tile-job every 8 cycles.
    """
    reads = 1 + l2_latency + 1
    stream_to_entry = l2_latency + 8
    segment_request = 4
    segment_to_issue = l2_latency + 11
    waits = 25
    entry_cycles = stream_to_entry + segment_request + segment_to_issue + waits
    held = math.ceil(entry_cycles / TILE_JOB_CYCLES)
    return ReadBudget(reads_outstanding=reads,
                      stream_reads_outstanding=math.ceil(reads / STREAM_RECORDS),
                      latency_at_limit=OUTSTANDING_READS - 2,
                      entry_cycles=entry_cycles,
                      entries_held=held,
                      queue_depth=held + STREAM_RECORDS + QUEUE_SWING)


# Expected streams

def core_streams(replay, memory, assignment):
    streams = [[] for _ in range(CORES)]
    for this_bin in replay.bins:
        core = assignment[(this_bin.pass_number, this_bin.index)]
        for record in this_bin.records:
            words = [memory.word(record.word_address + 8 * i)
                     for i in range(record.word_count)]
            streams[core].append((record, [record.header_word()] + words))
    return streams


def completion_stream(replay, assignment, status=0):
    stream = []
    for record in replay.records[:replay.records_before_gap]:
        core = assignment[(record.pass_number, record.bin_index)]
        stream.append((record, record.completion_word(core, status)))
    return stream


# Case files

def write_case(directory, memory, list_base, replay, title):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    memory.save_hex(directory / "memory.hex", title)
    error = replay.error or ReplayError(0, 0, 0)

    case = [
        ("list_base", list_base),
        ("passes", replay.passes),
        ("draws", len(replay.draws)),
        ("records", len(replay.records)),
        ("error_code", error.code),
        ("error_pass", error.pass_number),
        ("error_index", error.index),
        ("records_before_gap", replay.records_before_gap),
        ("scoreboard_entries", replay.entries),
    ]
    lines = [f"# {title}"] + [f"{key} {value:x}" for key, value in case]
    (directory / "case.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# {title}"]
    for record in replay.records:
        fields = [record.position, record.pass_number, record.bin_index,
                  record.tile, record.draw.number, record.draw.index,
                  record.word_count, record.word_address,
                  len(record.draw.dependencies)]
        fields += [draw.number for draw in record.draw.dependencies]
        lines.append(" ".join(f"{value:x}" for value in fields))
    (directory / "records.txt").write_text("\n".join(lines) + "\n")

    lines = [f"# {title}"]
    for draw in replay.draws:
        fields = [draw.number, draw.pass_number, draw.index, draw.read_mask,
                  draw.write_mask, draw.tile_count, draw.parsed_records]
        lines.append(" ".join(f"{value:x}" for value in fields))
    (directory / "draws.txt").write_text("\n".join(lines) + "\n")


def read_case(directory):
    directory = Path(directory)
    keys = {}
    for line in (directory / "case.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            key, value = line.split()
            keys[key] = int(value, 16)
    memory = Memory()
    memory.load_hex(directory / "memory.hex")
    return memory, keys


def read_assignment(path):
    assignment = {}
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            pass_number, bin_index, core = (int(value, 16) for value in line.split())
            assignment[(pass_number, bin_index)] = core
    return assignment


# Command line

def main():
    parser = argparse.ArgumentParser(
        description="Print the expected streams of a test case.")
    parser.add_argument("case", help="directory of the case (tests/cases/NAME)")
    parser.add_argument("--assignment",
                        help="file of 'pass bin core' lines (hex); "
                             "default: the reference assignment")
    parser.add_argument("--park-mask", type=lambda text: int(text, 16), default=0,
                        help="cores parked for the reference assignment (hex)")
    parser.add_argument("--status", type=lambda text: int(text, 16), default=0,
                        help="core status that every completion carries (hex)")
    parser.add_argument("--show", default="summary,assignment,cores,dependencies,completions",
                        help="comma-separated sections to print")
    arguments = parser.parse_args()

    memory, keys = read_case(arguments.case)
    replay = parse_list(memory, keys["list_base"], keys["scoreboard_entries"])
    if arguments.assignment:
        assignment = read_assignment(arguments.assignment)
    else:
        assignment = reference_assignment(replay, arguments.park_mask)
    sections = set(arguments.show.split(","))
    out = sys.stdout

    if "summary" in sections:
        error = replay.error
        out.write(f"passes {replay.passes} draws {len(replay.draws)} "
                  f"bins {len(replay.bins)} records {len(replay.records)}\n")
        if error:
            out.write(f"error {error.code} ({ERROR_NAMES[error.code]}) pass {error.pass_number} "
                      f"index {error.index:#x}, stream stops after "
                      f"{replay.records_before_gap} records\n")
        else:
            out.write("no replay error\n")

    if "assignment" in sections:
        out.write("# assignment: pass bin tile core\n")
        for this_bin in replay.bins:
            core = assignment[(this_bin.pass_number, this_bin.index)]
            out.write(f"{this_bin.pass_number:x} {this_bin.index:x} {this_bin.tile:x} {core}\n")

    if "cores" in sections:
        for core, stream in enumerate(core_streams(replay, memory, assignment)):
            out.write(f"# core {core}: {len(stream)} tile-jobs\n")
            for record, words in stream:
                out.write(f"{record.position:x} " + " ".join(f"{w:016x}" for w in words) + "\n")

    if "dependencies" in sections:
        out.write("# dependencies: position draw_number: draw_numbers\n")
        for record in replay.records:
            depends = " ".join(f"{d.number:x}" for d in record.draw.dependencies)
            out.write(f"{record.position:x} {record.draw.number:x}: {depends}\n")

    if "budget" in sections:
        budget = read_budget()
        out.write(f"# read budget at an L2 latency of {L2_LATENCY} cycles\n")
        out.write(f"reads outstanding {budget.reads_outstanding} of {OUTSTANDING_READS} "
                  f"(one beat a cycle up to {budget.latency_at_limit} cycles of latency), "
                  f"stream reads {budget.stream_reads_outstanding} of {STREAM_FIFO}\n")
        out.write(f"job-queue entry held {budget.entry_cycles} cycles, "
                  f"{budget.entries_held} entries a core, queue depth {budget.queue_depth} "
                  f"(the design has {JOB_QUEUE_DEPTH})\n")
        if budget.queue_depth > JOB_QUEUE_DEPTH or budget.reads_outstanding > OUTSTANDING_READS:
            out.write("the design holds fewer than the budget needs\n")
            return 1

    if "completions" in sections:
        out.write("# completion stream: position record\n")
        for record, word in completion_stream(replay, assignment, arguments.status):
            out.write(f"{record.position:x} {word:016x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
