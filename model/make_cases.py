# Test case generator

import argparse
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import trs_model as model

COMMAND = "python3 model/make_cases.py"
LIST_BASE = model.L2_BASE + 0x1_0000
TOP_RTL = Path(__file__).resolve().parent.parent / "rtl" / "tile_replay_scheduler.sv"
WINDOW_MULTIPLE = 3

# The workload's steady window leaves out two passes at each end and keeps eight
WORKLOAD_PASSES = 12
WORKLOAD_TILES = 24

# Variants of the workload: its word splits drawn again, and the Budgets form
# on every tile of the screen (specification, Throughput measurement)
WORKLOAD_SPLITS = 3
BUDGET_TILES = 64
BUDGET_PASSES = 8


def rtl_entries():
    """Read SCOREBOARD_ENTRIES from the top level, the one place it is set."""
    found = re.search(r"localparam\s+int\s+SCOREBOARD_ENTRIES\s*=\s*(\d+)\s*;", TOP_RTL.read_text())
    if not found:
        raise SystemExit(f"no localparam int SCOREBOARD_ENTRIES in {TOP_RTL}")
    return int(found.group(1))


@dataclass
class DrawSpec:
    read_mask: int
    write_mask: int
    tile_count: int | None = None


@dataclass
class BinSpec:
    tile: int
    records: list


@dataclass
class PassSpec:
    first_draw: int
    draws: list
    bins: list


@dataclass
class PassPlace:
    header: int
    descriptors: int
    bin_entries: list = field(default_factory=list)
    streams: list = field(default_factory=list)


def command_word(address, salt):
    value = (address ^ salt) & model.WORD_MASK
    value = (value + 0x9E37_79B9_7F4A_7C15) & model.WORD_MASK
    value = ((value ^ (value >> 30)) * 0xBF58_476D_1CE4_E5B9) & model.WORD_MASK
    value = ((value ^ (value >> 27)) * 0x94D0_49BB_1331_11EB) & model.WORD_MASK
    return value ^ (value >> 31)


# Lay the list out in L2

class ListBuilder:

    def __init__(self, seed):
        self.memory = model.Memory()
        self.cursor = LIST_BASE
        self.random = random.Random(seed ^ 0x5EED)
        self.salt = self.random.getrandbits(64)

    def take(self, beats):
        address = self.cursor
        self.cursor += 32 * beats
        return address

    def junk(self, reserved_bit):
        return self.random.getrandbits(64) | (1 << reserved_bit)

    def build(self, passes):
        places = []
        for number, spec in enumerate(passes):
            places.append(self.build_pass(spec, last=number == len(passes) - 1))
        return places

    def build_pass(self, spec, last):
        memory = self.memory
        bin_beats = -(-len(spec.bins) // 4)
        header = self.take(1 + bin_beats)
        descriptors = self.take(-(-len(spec.draws) // 2))
        place = PassPlace(header, descriptors)

        # Count each draw's records unless the spec overrides it
        counts = [0] * len(spec.draws)
        for this_bin in spec.bins:
            for offset, _ in this_bin.records:
                counts[offset] += 1

        # Descriptors, with the unread bits filled
        for offset, draw in enumerate(spec.draws):
            tile_count = counts[offset] if draw.tile_count is None else draw.tile_count
            address = descriptors + 16 * offset
            memory.write_word(address, draw.read_mask | draw.write_mask << 32)
            memory.write_word(address + 8, tile_count | self.random.getrandbits(52) << 12)
        if len(spec.draws) % 2:
            address = descriptors + 16 * len(spec.draws)
            memory.write_word(address, self.random.getrandbits(64))
            memory.write_word(address + 8, self.random.getrandbits(64))

        # Streams, with junk after the last record
        for this_bin in spec.bins:
            stream = self.take(-(-len(this_bin.records) // 4))
            place.streams.append(stream)
            slots = 4 * (-(-len(this_bin.records) // 4))
            for slot in range(len(this_bin.records), slots):
                memory.write_word(stream + 8 * slot, self.junk(40))

        # Segments, each bin's back to back from a beat boundary
        segment_base = self.cursor
        words = 0
        for this_bin, stream in zip(spec.bins, place.streams):
            words = -(-words // 4) * 4
            for slot, (offset, word_count) in enumerate(this_bin.records):
                record = ((spec.first_draw + offset) % 256
                          | word_count << 8
                          | words << 12)
                memory.write_word(stream + 8 * slot, record)
                for i in range(word_count):
                    address = segment_base + 8 * (words + i)
                    memory.write_word(address, command_word(address, self.salt))
                words += word_count
        padded = -(-words // 4) * 4
        for i in range(words, padded):
            memory.write_word(segment_base + 8 * i, self.random.getrandbits(64))
        self.take(padded // 4)

        # Bin table, with junk after the last bin
        for index, (this_bin, stream) in enumerate(zip(spec.bins, place.streams)):
            address = header + 32 + 8 * index
            place.bin_entries.append(address)
            offset = (stream - header) // 32
            memory.write_word(address, this_bin.tile | len(this_bin.records) << 16 | offset << 32)
        for index in range(len(spec.bins), 4 * bin_beats):
            memory.write_word(header + 32 + 8 * index, self.junk(22))

        # Header, linked to the next pass
        word0 = (spec.first_draw
                 | len(spec.draws) << 8
                 | len(spec.bins) << 16
                 | int(last) << 32)
        memory.write_word(header, word0)
        memory.write_word(header + 8, descriptors)
        memory.write_word(header + 16, segment_base)
        memory.write_word(header + 24, 0 if last else self.cursor)
        return place


# Pass shapes

def split_words(total, count, rng):
    """Split total command words over count records, 1 to 15 each, unevenly."""
    words = [total // count + (1 if i < total % count else 0) for i in range(count)]
    for _ in range(4 * count):
        source = rng.randrange(count)
        target = rng.randrange(count)
        if words[source] > 1 and words[target] < 15:
            words[source] -= 1
            words[target] += 1
    return words


def split_again(specs, rng):
    """Draw each bin's split of its command words over its records again.

    Tiles, masks and each bin's word total stay as they are.
    """
    for spec in specs:
        for this_bin in spec.bins:
            total = sum(word_count for _, word_count in this_bin.records)
            offsets = [offset for offset, _ in this_bin.records]
            this_bin.records = list(zip(offsets, split_words(total, len(offsets), rng)))


def half_masks(pass_number, draw_count, rng):
    """Give draws masks in one half of the groups, alternating by pass.

    Neighbouring passes then touch disjoint groups, so no draw waits, and a
    pass two back has left the ring before its groups come round again.
    """
    low = 16 * (pass_number % 2)
    draws = []
    for offset in range(draw_count):
        read_mask = 0
        for _ in range(3):
            read_mask |= 1 << (low + rng.randrange(16))
        write_mask = 1 << (low + offset % 16)
        draws.append(DrawSpec(read_mask, write_mask))
    return draws


def full_screen_pass(pass_number, first_draw, draw_count, tiles, bin_words, rng):
    """Build a pass of full-screen draws, bin_words[i] command words in bin i."""
    draws = half_masks(pass_number, draw_count, rng)
    bins = []
    for tile, total in zip(tiles, bin_words):
        words = split_words(total, draw_count, rng)
        bins.append(BinSpec(tile, list(zip(range(draw_count), words))))
    return PassSpec(first_draw, draws, bins)


def full_screen_list(passes, draw_count, tiles, rng, balanced):
    """Build passes of draw_count full-screen draws over the given tiles.

    With balanced set, each pass fetches exactly one beat per tile-job.
    Of the draw_count * len(tiles) beats, the header, the bin table, the
    descriptors and the streams take their share, and the rest carry
    command words, spread over the bins in whole beats.
    """
    specs = []
    first_draw = 0
    tile_count = len(tiles)
    for pass_number in range(passes):
        if balanced:
            beats = (draw_count * tile_count - 1 - -(-tile_count // 4) - -(-draw_count // 2)
                     - -(-draw_count // 4) * tile_count)
            share, extra = divmod(beats, tile_count)
            rotation = pass_number % tile_count
            bin_words = [4 * (share + (1 if (i - rotation) % tile_count < extra else 0))
                         for i in range(tile_count)]
        else:
            bin_words = [rng.randrange(2 * draw_count, 3 * draw_count + 1) for _ in tiles]
        specs.append(full_screen_pass(pass_number, first_draw, draw_count, tiles, bin_words, rng))
        first_draw = (first_draw + draw_count) % 256
    return specs


def random_list(rng, passes, max_draws, screen_tiles, max_bins, groups,
                record_chance, cull_chance, first_draw=0, min_draws=1, min_bins=1):
    """Build random passes with dependencies, repeated tiles and culled draws."""
    specs = []
    for _ in range(passes):
        draw_count = rng.randint(min_draws, max_draws)
        draws = []
        for _ in range(draw_count):
            read_mask = 0
            for _ in range(rng.randint(0, 3)):
                read_mask |= 1 << rng.randrange(groups)
            write_mask = 0
            for _ in range(rng.choice([0, 1, 1, 2])):
                write_mask |= 1 << rng.randrange(groups)
            draws.append(DrawSpec(read_mask, write_mask))
        culled = {offset for offset in range(draw_count) if rng.random() < cull_chance}
        if len(culled) == draw_count:
            culled.discard(rng.randrange(draw_count))
        live = [offset for offset in range(draw_count) if offset not in culled]
        tiles = rng.sample(range(screen_tiles), rng.randint(min_bins, min(max_bins, screen_tiles)))
        bins = []
        for tile in tiles:
            chosen = [offset for offset in live if rng.random() < record_chance]
            if not chosen:
                chosen = [rng.choice(live)]
            bins.append(BinSpec(tile, [(offset, rng.randint(1, 15)) for offset in chosen]))
        specs.append(PassSpec(first_draw, draws, bins))
        first_draw = (first_draw + draw_count) % 256
    return specs


def chain_list(passes, tiles):
    """Build one-record passes in which each draw writes what the last wrote."""
    specs = []
    for pass_number in range(passes):
        draw = DrawSpec(read_mask=1, write_mask=1)
        this_bin = BinSpec(tiles[pass_number % len(tiles)], [(0, 1 + pass_number % 3)])
        specs.append(PassSpec(pass_number, [draw], [this_bin]))
    return specs


def retire_registration_list(passes, entries):
    """Build passes whose draws all write one group, most of them culled.

    A pass's culled draws retire together at the end of its parse. Passes
    of 3/16 to 5/16 of the entries leave the next pass's entries free, so
    the next pass registers against those draws at about that time, and
    with varied sizes some registrations fall in the cycle of a retire.
    """
    specs = []
    first_draw = 0
    smallest = 3 * entries // 16
    spread = entries // 8 + 1
    for pass_number in range(passes):
        draw_count = smallest + (5 * pass_number) % spread
        draws = [DrawSpec(read_mask=2, write_mask=1) for _ in range(draw_count)]
        live = [(1, 1 + pass_number % 4), (draw_count - 2, 2)]
        bins = [BinSpec(pass_number % 4, live)]
        if pass_number % 3 == 1:
            bins.append(BinSpec(4 + pass_number % 2, live[:1]))
        specs.append(PassSpec(first_draw, draws, bins))
        first_draw = (first_draw + draw_count) % 256
    return specs


def wrap_list(entries, distance=7, chain=7):
    """Build passes that wrap the ring and hold single dependencies for long.

    Lap one holds two chains of one-draw passes on one tile each, the second
    after the first, each draw reading the group that the draw before it
    writes, so the draws retire one at a time on one core. In lap two the
    draw on tag j reads only the group of the chain draw on tag j + distance,
    which still waits its turn when the draw on tag j registers. These draws
    go to the other cores, where nothing queued ahead of them holds them
    back. Chain records and lap two records carry at least eight command
    words.
    """
    half = entries // 2
    first_chain = entries - 2 * chain
    first_consumer = first_chain - distance
    tiles = iter(range(0x100, 0x200))
    specs = []
    first_draw = 0

    def add_pass(draws, bins):
        nonlocal first_draw
        specs.append(PassSpec(first_draw, draws, bins))
        first_draw = (first_draw + len(draws)) % 256

    def fillers(count):
        for start in range(0, count, half):
            size = min(half, count - start)
            bins = [BinSpec(next(tiles), [(offset, 3)]) for offset in range(0, size, 6)]
            add_pass([DrawSpec(0, 0) for _ in range(size)], bins)

    def chain_group(tag):
        return 1 << (tag - first_chain)

    def consumers(first_tag):
        draws = [DrawSpec(chain_group(tag + distance), 0) for tag in range(first_tag, first_tag + chain)]
        add_pass(draws, [BinSpec(next(tiles), [(offset, 15 - offset)]) for offset in range(chain)])

    # Lap one: fillers, then two chains to the end of the ring
    fillers(first_chain)
    for link in range(2):
        tile = next(tiles)
        for tag in range(first_chain + chain * link, first_chain + chain * (link + 1)):
            read_mask = chain_group(tag - 1) if tag > first_chain else 0
            add_pass([DrawSpec(read_mask, chain_group(tag))], [BinSpec(tile, [(0, 8 + tag % 8)])])

    # Lap two: fillers, then the draws that wait on each chain
    fillers(first_consumer)
    consumers(first_consumer)
    consumers(first_consumer + chain)
    return specs


def one_word_list(passes, draw_count, tiles, records):
    """Build passes of bins that each hold records of one command word.

    Four records share a segment beat, so the read channel carries a segment
    beat for every stream beat and stays idle in about half its cycles. Draws
    read and write nothing, so no tile-job waits on another.
    """
    specs = []
    first_draw = 0
    for _ in range(passes):
        draws = [DrawSpec(0, 0) for _ in range(draw_count)]
        bins = [BinSpec(tile, [(offset % draw_count, 1) for offset in range(records)]) for tile in tiles]
        specs.append(PassSpec(first_draw, draws, bins))
        first_draw = (first_draw + draw_count) % 256
    return specs


def single_record_list(passes, draw_count, tiles_per_pass):
    """Build passes of one-record bins on distinct tiles.

    Neighbouring records then go to different cores, so the testbench can
    hold one record's completion while the records behind it complete.
    """
    specs = []
    first_draw = 0
    tiles = iter(range(1 << 16))
    for _ in range(passes):
        draws = [DrawSpec(0, 0) for _ in range(draw_count)]
        bins = [BinSpec(next(tiles), [(index % draw_count, 1 + index % 3)]) for index in range(tiles_per_pass)]
        specs.append(PassSpec(first_draw, draws, bins))
        first_draw = (first_draw + draw_count) % 256
    return specs


def segment_beat_list(records, tile):
    """Build one bin whose records each fill exactly one segment beat."""
    draws = [DrawSpec(0, 0) for _ in range(records)]
    return [PassSpec(0, draws, [BinSpec(tile, [(offset, 4) for offset in range(records)])])]


def waiting_pass_list(first_records, later_bins):
    """Build a pass of one-record bins and a pass that waits on all of it.

    Every draw of the first pass writes group 0 and every draw of the second
    reads it, so no tile-job of the second pass issues before every record of
    the first has completed.
    """
    first = PassSpec(0, [DrawSpec(0, 1) for _ in range(first_records)],
                     [BinSpec(tile, [(tile, 1 + tile % 4)]) for tile in range(first_records)])
    second = PassSpec(first_records, [DrawSpec(1, 0) for _ in range(4)],
                      [BinSpec(0x10 + index, [(index % 4, 2)]) for index in range(later_bins)])
    return [first, second]


def long_job_list(bins, words):
    """Build one-record bins of one draw, each record of many command words."""
    return [PassSpec(0, [DrawSpec(0, 0)], [BinSpec(tile, [(0, words)]) for tile in range(bins)])]


# Error cases

def error_prefix(rng):
    """Build a clean pass that leaves the next pass's first draw at index 0."""
    return random_list(rng, passes=1, max_draws=8, screen_tiles=8, max_bins=8,
                       groups=8, record_chance=0.6, cull_chance=0.0, first_draw=248,
                       min_draws=8, min_bins=5)[0]


def error_case(code, rng, entries):
    """Build a list that is clean up to one fault of the given code."""
    prefix = error_prefix(rng)
    faulty = random_list(rng, passes=1, max_draws=6, screen_tiles=8, max_bins=3,
                         groups=8, record_chance=0.7, cull_chance=0.0, min_draws=6)[0]

    # Put record faults in the pass's only bin, after two good records
    if code in (4, 5):
        faulty.bins = [BinSpec(3, [(offset, 2 + offset) for offset in range(6)])]
    trailer = random_list(rng, passes=1, max_draws=6, screen_tiles=8, max_bins=3,
                          groups=8, record_chance=0.7, cull_chance=0.0, first_draw=6)[0]
    specs = [prefix, faulty] if code == 6 else [prefix, faulty, trailer]

    # Leave one draw of the last pass a record short
    if code == 6:
        records = sum(1 for b in faulty.bins for offset, _ in b.records if offset == 3)
        if records == 0:
            faulty.bins[0].records = sorted(faulty.bins[0].records + [(3, 4)])
            records = 1
        faulty.draws[3] = DrawSpec(faulty.draws[3].read_mask, faulty.draws[3].write_mask,
                                   tile_count=records + 1)

    builder = ListBuilder(rng.getrandbits(32))
    places = builder.build(specs)
    memory = builder.memory
    place = places[1]
    header = memory.word(place.header)
    if code == 1:
        memory.write_word(place.header, (header & ~(0xFF << 8)) | (entries // 2 + 1) << 8)
    elif code == 2:
        memory.write_word(place.header, header | 1 << 40)
    elif code == 3:
        entry = memory.word(place.bin_entries[0])
        memory.write_word(place.bin_entries[0], (entry & ~(0x3F << 16)) | 7 << 16)
    elif code == 4:
        address = place.streams[0] + 16
        memory.write_word(address, (memory.word(address) & ~0xFF) | 0x80)
    elif code == 5:
        address = place.streams[0] + 16
        memory.write_word(address, memory.word(address) & ~(0xF << 8))
    return builder


def error_ahead_case(rng):
    """Build a record fault that is parsed while bins ahead of it still stream.

    Cores 0 and 1 get short first bins and cores 2 to 7 long ones, so the next
    long bin goes to core 1 and the faulty bin to core 0. Core 0 reaches the
    fault in its first beat while the long bins ahead of it still stream, and
    the reader must finish them before it stops.
    """
    counts = [2, 1] + [24] * 6 + [24]
    bins = [BinSpec(tile, [(offset, 2 + (tile + offset) % 5) for offset in range(count)])
            for tile, count in enumerate(counts)]
    bins.append(BinSpec(len(counts), [(offset, 2 + offset) for offset in range(6)]))
    first = PassSpec(0, [DrawSpec(0, 0) for _ in range(24)], bins)
    trailer = random_list(rng, passes=1, max_draws=6, screen_tiles=8, max_bins=3,
                          groups=8, record_chance=0.7, cull_chance=0.0, first_draw=24)[0]

    # Put a draw index outside the pass in the third record of the last bin
    builder = ListBuilder(rng.getrandbits(32))
    places = builder.build([first, trailer])
    memory = builder.memory
    address = places[0].streams[-1] + 16
    memory.write_word(address, (memory.word(address) & ~0xFF) | 0x80)
    return builder


def excess_record_list():
    """Build a pass in which draw 0 has one record more than its tile_count.

    The second record of draw 0 lies in bin 1 of four, so the pass must still
    be parsed and returned to its end before error 6 stops the stream ahead
    of the next pass.
    """
    draws = [DrawSpec(0, 0, tile_count=1), DrawSpec(0, 0, tile_count=2), DrawSpec(0, 0, tile_count=3)]
    bins = [BinSpec(0, [(0, 3), (1, 2)]),
            BinSpec(1, [(0, 4), (2, 1)]),
            BinSpec(2, [(1, 5), (2, 2)]),
            BinSpec(3, [(2, 3)])]
    trailer = PassSpec(3, [DrawSpec(0, 0)], [BinSpec(4, [(0, 2)])])
    return [PassSpec(0, draws, bins), trailer]


def shared_index_list(passes, faulty_pass):
    """Build passes that all start at draw 0, one of them a record short.

    Each pass has draws 0 and 1 and one bin with a record of each, so the
    passes in flight take the same draw indices. Draw 1 of the faulty pass
    has a tile_count of 2, and error 6 must name that pass and no later one.
    """
    specs = []
    for pass_number in range(passes):
        short = pass_number == faulty_pass
        draws = [DrawSpec(0, 0), DrawSpec(0, 0, tile_count=2 if short else None)]
        bins = [BinSpec(pass_number, [(0, 2), (1, 3)])]
        specs.append(PassSpec(0, draws, bins))
    return specs


# Fetch accounting

def fetch_beats(replay):
    """Count the beats that a clean replay fetches, as the budget counts them."""
    beats = 0
    for draws in replay.pass_draws:
        bins = [b for b in replay.bins if b.pass_number == draws[0].pass_number]
        beats += 1 + -(-len(bins) // 4) + -(-len(draws) // 2)
        for this_bin in bins:
            beats += -(-len(this_bin.records) // 4)
            covered = set()
            for record in this_bin.records:
                for i in range(record.word_count):
                    covered.add((record.word_address + 8 * i) >> 5)
            beats += len(covered)
    return beats


# Case table

def name_seed(name):
    return sum(ord(c) << (8 * (i % 4)) for i, c in enumerate(name))


def workload_list(half):
    rng = random.Random(name_seed("workload"))
    return full_screen_list(passes=WORKLOAD_PASSES, draw_count=half, tiles=rng.sample(range(64), WORKLOAD_TILES),
                            rng=rng, balanced=True)


def build_case(name, entries):
    seed = name_seed(name)
    rng = random.Random(seed)
    expected_error = 0
    expected_pass = None

    # Every pass size follows the largest pass, half the entries
    half = entries // 2

    if name == "workload":
        specs = workload_list(half)
    elif name.startswith("workload_split_"):
        # Lay the list out as the workload does, so that only the splits differ
        specs = workload_list(half)
        split_again(specs, rng)
        builder = ListBuilder(name_seed("workload"))
        builder.build(specs)
        return builder, expected_error, expected_pass, seed
    elif name == "workload_budget":
        specs = full_screen_list(passes=BUDGET_PASSES, draw_count=half, tiles=rng.sample(range(64), BUDGET_TILES),
                                 rng=rng, balanced=True)
    elif name == "idle":
        specs = [PassSpec(0, [DrawSpec(1, 2)], [BinSpec(5, [(0, 3)])])]
    elif name == "partial":
        specs = full_screen_list(passes=16, draw_count=half, tiles=[9, 10], rng=rng, balanced=False)
    elif name == "dependencies":
        specs = random_list(rng, passes=16, max_draws=half, screen_tiles=16, max_bins=12,
                            groups=8, record_chance=0.55, cull_chance=0.12, first_draw=200)
    elif name == "latency":
        specs = chain_list(passes=8, tiles=[0, 7, 12])
    elif name == "backpressure":
        # Hold enough passes of 16 bins to fill the window several times over
        passes = -(-WINDOW_MULTIPLE * model.WINDOW // (16 * half))
        specs = full_screen_list(passes=passes, draw_count=half, tiles=rng.sample(range(64), 16),
                                 rng=rng, balanced=True)
    elif name in ("core_reset", "ahb_reset"):
        specs = random_list(rng, passes=8, max_draws=half, screen_tiles=24, max_bins=16,
                            groups=12, record_chance=0.5, cull_chance=0.05)
    elif name == "park":
        specs = random_list(rng, passes=6, max_draws=half, screen_tiles=32, max_bins=24,
                            groups=32, record_chance=0.4, cull_chance=0.05)
    elif name == "retire_registration":
        specs = retire_registration_list(passes=24, entries=entries)
    elif name == "wrap":
        specs = wrap_list(entries)
    elif name == "read_gaps":
        # Stream reads paced by the parser, with room on the read channel
        specs = one_word_list(passes=3, draw_count=half, tiles=rng.sample(range(64), 16), records=half)
    elif name == "queue_depth":
        # Long bins for one core, whose queue holds its stream reads back
        specs = one_word_list(passes=1, draw_count=half, tiles=rng.sample(range(64), 8), records=half)
    elif name == "reorder":
        # Neighbouring records complete on different cores
        specs = single_record_list(passes=4, draw_count=half, tiles_per_pass=96)
    elif name == "registers":
        specs = random_list(rng, passes=2, max_draws=4, screen_tiles=4, max_bins=4,
                            groups=4, record_chance=0.8, cull_chance=0.0)
    elif name == "segment_error":
        # Eight records of four words, so each segment beat serves one record
        specs = segment_beat_list(records=8, tile=5)
    elif name == "abort_flush":
        # Nine records that the next pass waits on, then eight more
        specs = waiting_pass_list(first_records=9, later_bins=8)
    elif name == "abort_words":
        specs = long_job_list(bins=2, words=8)
    elif name == "done_words":
        specs = long_job_list(bins=1, words=8)
    elif name == "errors_6_excess":
        specs = excess_record_list()
        expected_error = 6
    elif name == "errors_6_shared":
        specs = shared_index_list(passes=2, faulty_pass=0)
        expected_error = 6
        expected_pass = 0
    elif name.startswith("errors_6_shared_pass_"):
        expected_pass = int(name.rsplit("_", 1)[1])
        specs = shared_index_list(passes=4, faulty_pass=expected_pass)
        expected_error = 6
    elif name == "errors_4_ahead":
        return error_ahead_case(rng), 4, expected_pass, seed
    elif name.startswith("errors_"):
        expected_error = int(name.split("_")[1])
        return error_case(expected_error, rng, entries), expected_error, expected_pass, seed
    else:
        raise SystemExit(f"unknown case {name}")

    builder = ListBuilder(seed)
    builder.build(specs)
    return builder, expected_error, expected_pass, seed


CASES = ["workload", *[f"workload_split_{k}" for k in range(1, WORKLOAD_SPLITS + 1)], "workload_budget",
         "idle", "partial", "dependencies", "latency", "backpressure", "core_reset", "ahb_reset", "park", "registers", "retire_registration", "wrap",
         "errors_1", "errors_2", "errors_3", "errors_4", "errors_5", "errors_6", "errors_4_ahead",
         "errors_6_excess", "errors_6_shared", *[f"errors_6_shared_pass_{p}" for p in range(3)],
         "segment_error", "read_gaps", "queue_depth", "reorder", "abort_flush", "abort_words", "done_words"]


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the replay scheduler.")
    parser.add_argument("--output", default="tests/cases", help="directory of the cases")
    parser.add_argument("--entries", type=int, default=None,
                        help="scoreboard entries (default: SCOREBOARD_ENTRIES of the top level)")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    entries = arguments.entries if arguments.entries is not None else rtl_entries()
    failures = 0
    print(f"cases for {entries} scoreboard entries, passes of at most {entries // 2} draws")

    for name in arguments.names or CASES:
        builder, expected_error, expected_pass, seed = build_case(name, entries)
        replay = model.parse_list(builder.memory, LIST_BASE, entries)
        title = f"generated by {COMMAND} (case {name}, seed {seed}); do not edit"
        model.write_case(Path(arguments.output) / name, builder.memory, LIST_BASE, replay, title)

        # Check the parse against the intended fault
        code = replay.error.code if replay.error else 0
        if code != expected_error:
            print(f"{name}: FAIL, expected error {expected_error}, model gives {code}")
            failures += 1
        elif expected_pass is not None and replay.error.pass_number != expected_pass:
            print(f"{name}: FAIL, expected error {code} in pass {expected_pass}, "
                  f"model gives pass {replay.error.pass_number}")
            failures += 1
        assignment = model.reference_assignment(replay)
        busy = len(set(assignment.values()))
        line = (f"{name}: {replay.passes} passes, {len(replay.draws)} draws, "
                f"{len(replay.bins)} bins, {len(replay.records)} records, "
                f"{len(builder.memory.beats)} beats in L2, {busy} cores in the reference")
        if code:
            line += (f", error {code} in pass {replay.error.pass_number} "
                     f"index {replay.error.index:#x} after {replay.records_before_gap} records")
        else:
            beats = fetch_beats(replay)
            line += f", {beats / len(replay.records):.3f} beats per tile-job"
        print(line)

    print(f"{len(arguments.names or CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
