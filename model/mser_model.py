"""Reference model of Sidney-MSER: descriptors and exact flood cycle counts.

The flood, stability, snapshot buffer and fitter are modelled cycle by cycle
with the same registers and rules as the RTL, so each tile's cycle count in
its trailer is exact. Everything is plain Python with no imports outside the
standard library.
"""

import random
from dataclasses import dataclass, field

TILE = 32
PIXELS = TILE * TILE
RECORDS = 256
SNAP_DEPTH = 8
FIT_CYCLES = 160
PREFETCH_DEPTH = 4
FIND_SLOTS = 2
TIE_LOWER_ROOT = 0
TIE_OLDER_BIRTH = 1


@dataclass
class Config:
    enable: int = 1
    delta: int = 5
    min_area: int = 16
    max_area: int = 512
    max_variation: int = 64
    tie_birth: int = 0


@dataclass
class Record:
    area: int = 0
    sx: int = 0
    sy: int = 0
    sxx: int = 0
    syy: int = 0
    sxy: int = 0
    plen: int = 0
    birth: int = 0
    start: int = 0
    prev: int = 0

    def pack(self):
        word = self.area
        word |= self.sx << 11
        word |= self.sy << 26
        word |= self.sxx << 41
        word |= self.syy << 61
        word |= self.sxy << 81
        word |= self.plen << 101
        word |= self.birth << 104
        word |= self.start << 112
        word |= self.prev << 120
        return word

    @staticmethod
    def unpack(word):
        return Record(
            area=word & 0x7FF,
            sx=(word >> 11) & 0x7FFF,
            sy=(word >> 26) & 0x7FFF,
            sxx=(word >> 41) & 0xFFFFF,
            syy=(word >> 61) & 0xFFFFF,
            sxy=(word >> 81) & 0xFFFFF,
            plen=(word >> 101) & 0x7,
            birth=(word >> 104) & 0xFF,
            start=(word >> 112) & 0xFF,
            prev=(word >> 120) & 0xFF,
        )


def singleton(pixel):
    x = pixel % TILE
    y = pixel // TILE
    return (1, x, y, x * x, y * y, x * y)


def add_sums(rec, sums):
    rec.area += sums[0]
    rec.sx += sums[1]
    rec.sy += sums[2]
    rec.sxx += sums[3]
    rec.syy += sums[4]
    rec.sxy += sums[5]


def neighbours(pixel):
    x = pixel % TILE
    y = pixel // TILE
    result = []
    if y > 0:
        result.append(pixel - TILE)
    if x > 0:
        result.append(pixel - 1)
    if x < TILE - 1:
        result.append(pixel + 1)
    if y < TILE - 1:
        result.append(pixel + TILE)
    return result


def fit(snapshot):
    """Descriptor beats of one region snapshot."""
    area = snapshot["area"]
    cx = (snapshot["sx"] << 12) // area
    cy = (snapshot["sy"] << 12) // area
    exx = (snapshot["sxx"] << 12) // area
    eyy = (snapshot["syy"] << 12) // area
    exy = (snapshot["sxy"] << 12) // area
    var_x = max(0, exx - ((cx * cx) >> 12))
    var_y = max(0, eyy - ((cy * cy) >> 12))
    cov = exy - ((cx * cy) >> 12)
    beat0 = (0x1 << 60) | (snapshot["polarity"] << 59) | (snapshot["gray"] << 51)
    beat0 |= (area << 40) | (cx << 17) | cy
    beat1 = (var_x << 43) | (var_y << 22) | (cov & 0x3FFFFF)
    return [(0, beat0), (0, beat1)]


class Survivor:
    """Flood's survivor register: a record plus its identity."""

    def __init__(self):
        self.valid = False
        self.root = 0
        self.rec = 0
        self.data = Record()
        self.new = False

    def copy(self):
        other = Survivor()
        other.valid = self.valid
        other.root = self.root
        other.rec = self.rec
        other.data = Record(**vars(self.data))
        other.new = self.new
        return other


class Engine:
    """Flood, stability, snapshot buffer and fitter of one core, cycle by cycle."""

    def __init__(self, seed=1):
        generator = random.Random(seed)
        self.parent = [generator.getrandbits(16) for _ in range(PIXELS)]
        self.records = [generator.getrandbits(128) for _ in range(RECORDS)]
        self.cycle = 0
        self.snap_fifo = []
        self.fitter_busy_until = 0
        self.fitter_pending = []
        self.beats = []
        self.beat_cycles = []
        self.tile_number = 0
        self.tile_regions = 0
        self.stats = {}
        self.trace = None
        self.tile_start = 0

    def log(self, *event):
        if self.trace is not None:
            self.trace.append((self.cycle - self.tile_start,) + event)

    # Fitter and snapshot buffer, one cycle
    def fitter_step(self):
        popped = False
        for beat_cycle, beat in list(self.fitter_pending):
            if beat_cycle == self.cycle:
                self.beats.append(beat)
                self.beat_cycles.append(self.cycle)
                self.fitter_pending.remove((beat_cycle, beat))
        visible = [entry for entry in self.snap_fifo if entry[0] < self.cycle]
        if self.cycle >= self.fitter_busy_until and visible:
            entry = visible[0]
            self.snap_fifo.remove(entry)
            popped = True
            snapshot = entry[1]
            if snapshot["kind"] == 0:
                beats = fit(snapshot)
                self.fitter_pending.append((self.cycle + FIT_CYCLES - 2, beats[0]))
                self.fitter_pending.append((self.cycle + FIT_CYCLES - 1, beats[1]))
                self.fitter_busy_until = self.cycle + FIT_CYCLES
                self.tile_regions += 1
            else:
                trailer = (0xF << 60) | ((self.tile_number & 0xFFFF) << 44)
                trailer |= (self.tile_regions & 0xFFF) << 32
                trailer |= (snapshot["overflow"] & 1) << 31
                trailer |= snapshot["cycles"] & 0xFFFF
                self.fitter_pending.append((self.cycle + 1, (1, trailer)))
                self.fitter_busy_until = self.cycle + 2
                self.tile_number += 1
                self.tile_regions = 0
        return popped

    def run_tile(self, pixels, cfg):
        tile = Tile(self, pixels, cfg)
        return tile.run()

    def drain(self):
        while self.snap_fifo or self.fitter_pending:
            self.fitter_step()
            self.cycle += 1


class Tile:
    """One tile through flood, both passes."""

    def __init__(self, engine, pixels, cfg):
        self.engine = engine
        self.pixels = pixels
        self.cfg = cfg
        order = sorted(range(PIXELS), key=lambda index: (pixels[index], index))
        self.order = order
        self.stats = {"stall_close": 0, "stall_snap": 0, "hops": 0, "r2": 0}

    # Snapshot buffer seen from flood
    def snap_free(self):
        return SNAP_DEPTH - len(self.engine.snap_fifo)

    def push_snapshot(self, snapshot):
        self.engine.log("snapshot", snapshot["kind"], snapshot.get("area", 0))
        self.engine.snap_fifo.append((self.engine.cycle, snapshot))

    def level_of(self, gray):
        return gray if self.polarity == 0 else 255 - gray

    def gray_of(self, level):
        return level if self.polarity == 0 else 255 - level

    def run(self):
        engine = self.engine
        start_cycle = engine.cycle
        engine.tile_start = start_cycle
        self.overflow = 0
        for polarity in (0, 1):
            self.polarity = polarity
            self.run_pass()
        # end-of-tile token
        while self.snap_free() < 1:
            self.stats["stall_snap"] += 1
            self.end_cycle()
        cycles = engine.cycle - start_cycle + 1
        self.push_snapshot({"kind": 1, "overflow": self.overflow, "cycles": min(cycles, 0xFFFF)})
        self.end_cycle()
        return cycles, self.stats

    def end_cycle(self):
        self.engine.fitter_step()
        self.engine.cycle += 1

    # One pass of flood with stability beside it
    def run_pass(self):
        engine = self.engine
        self.processed = [False] * PIXELS
        self.alloc = [False] * RECORDS
        self.touched = [[False] * RECORDS, [False] * RECORDS]
        self.open_set = 0
        self.level_open = None
        self.level_closed = 0
        self.survivor = Survivor()
        self.history = []
        self.reads_prev_cycle = set()
        if self.polarity == 0:
            sequence = list(self.order)
        else:
            sequence = list(reversed(self.order))

        # prefetch state
        list_words = []
        for word in range(PIXELS // 2):
            list_words.append([sequence[2 * word], sequence[2 * word + 1]])
        next_word = 0
        entries = []
        list_inflight = []
        image_inflight = []
        fifo = []

        finds = []
        merge = None
        taken = 0
        finished = 0
        parent_reads = []

        while True:
            cycle = engine.cycle
            fifo_now = list(fifo)

            # merge stage
            parent_write = None
            record_write = None
            record_read = None
            merge_take = False
            in_flight = []
            if merge is None and finds and finds[0]["state"] == "done":
                merge = self.merge_start(finds[0])
                merge_take = True
                engine.log("merge_take", merge["pixel"])
            if merge is not None:
                in_flight.append(merge["pixel"])
                parent_write, record_write, record_read, finished_now = self.merge_step(merge)
                if finished_now:
                    merge = None
                    finished += 1

            # find stage: arrivals, then a new pixel, then issue
            arrivals = [read for read in parent_reads if read["due"] == cycle]
            parent_reads = [read for read in parent_reads if read["due"] != cycle]
            for find in finds:
                if find["state"] == "busy":
                    self.find_resolve(find, arrivals)
            if merge_take:
                finds.pop(0)
            in_flight += [find["pixel"] for find in finds]
            if len(finds) < FIND_SLOTS and fifo_now and taken < PIXELS:
                pixel, gray = fifo_now[0]
                fifo.pop(0)
                taken += 1
                finds.append(self.find_start(pixel, gray, in_flight))
            write_word = parent_write[0] >> 1 if parent_write is not None else None
            for pixel in self.find_issue(finds, write_word):
                engine.log("parent_read", pixel)
                parent_reads.append({"due": cycle + 2, "pixel": pixel, "value": engine.parent[pixel]})
            for find in finds:
                if find["state"] == "busy" and all(lane["state"] == "resolved" for lane in find["lanes"]):
                    find["state"] = "done"

            # stability drain
            drain = None
            closed = 1 - self.open_set
            flagged = [index for index in range(RECORDS) if self.touched[closed][index]]
            if flagged and record_write is None:
                candidate = flagged[0]
                blocked = {record_read} if record_read is not None else set()
                blocked |= self.reads_prev_cycle
                if candidate not in blocked:
                    drain = candidate
            self.reads_prev_cycle = {record_read} if record_read is not None else set()

            # prefetch
            entries_now = len(entries)
            list_busy = len(list_inflight)
            image_busy = len(image_inflight)
            arrived_lists = [item for item in list_inflight if item[0] == cycle]
            list_inflight = [item for item in list_inflight if item[0] != cycle]
            arrived_images = [item for item in image_inflight if item[0] == cycle]
            image_inflight = [item for item in image_inflight if item[0] != cycle]
            if entries_now and len(fifo_now) + image_busy < PREFETCH_DEPTH:
                pixel = entries.pop(0)
                image_inflight.append((cycle + 2, pixel))
            if next_word < len(list_words) and entries_now + 2 * list_busy <= 2:
                list_inflight.append((cycle + 2, next_word))
                next_word += 1

            # end of cycle
            if parent_write is not None:
                engine.log("parent_write", parent_write[0], parent_write[1])
            if record_write is not None:
                engine.log("record_write", record_write[0], record_write[1] if record_write[2] else record_write[1] & ~(0xFF << 112), int(record_write[2]))
            if record_read is not None:
                engine.log("record_read", record_read)
            if drain is not None:
                engine.log("drain", drain, self.level_closed)
            if parent_write is not None:
                engine.parent[parent_write[0]] = parent_write[1]
            if record_write is not None:
                rec_index, value, full = record_write
                old = engine.records[rec_index]
                if full:
                    engine.records[rec_index] = value
                else:
                    keep = 0xFF << 112
                    engine.records[rec_index] = (old & keep) | (value & ~keep)
            if drain is not None:
                old = engine.records[drain]
                engine.records[drain] = (old & ~(0xFF << 112)) | (self.level_closed << 112)
                self.touched[closed][drain] = False
                if self.survivor.valid and self.survivor.rec == drain:
                    self.survivor.data.start = self.level_closed
            for _, word in arrived_lists:
                entries.extend(list_words[word])
            for _, pixel in arrived_images:
                fifo.append((pixel, self.pixels[pixel]))
            self.end_cycle()

            if finished == PIXELS and not finds and merge is None:
                break

        # pass end: test the last survivor with level 256
        while self.snap_free() < 1:
            self.stats["stall_snap"] += 1
            self.end_cycle()
        if self.survivor.valid:
            start = self.start_effective(self.survivor.rec, self.survivor.data.start, pass_end=True)
            self.plateau_test(self.survivor.data, 256, start)
        self.end_cycle()

    # ---------------- find stage ----------------
    def find_start(self, pixel, gray, in_flight):
        lanes = []
        for neighbour in neighbours(pixel):
            if neighbour in in_flight:
                lanes.append({"node": neighbour, "forward": True, "state": "resolved",
                              "root": None, "rec": None, "path": []})
            elif self.processed[neighbour]:
                lanes.append({"node": neighbour, "forward": False, "state": "pending",
                              "root": None, "rec": None, "path": []})
        return {"state": "busy", "pixel": pixel, "gray": gray, "lanes": lanes}

    def find_issue(self, finds, write_word):
        pending = [lane for find in finds for lane in find["lanes"] if lane["state"] == "pending"]
        issued = []
        port1 = None
        for lane in pending:
            if write_word is not None and (lane["node"] >> 1) == write_word:
                self.stats["r2"] += 1
                continue
            port1 = lane
            break
        if port1 is not None:
            port1["state"] = "inflight"
            issued.append(port1["node"])
            if write_word is None:
                rest = [lane for lane in pending if lane is not port1]
                if rest:
                    rest[0]["state"] = "inflight"
                    issued.append(rest[0]["node"])
        return issued

    def find_resolve(self, find, arrivals):
        survivor = self.survivor
        for lane in find["lanes"]:
            if lane["state"] != "inflight":
                continue
            match = [read for read in arrivals if read["pixel"] == lane["node"]]
            if not match:
                continue
            value = match[0]["value"]
            if value & 0x8000:
                lane["root"] = lane["node"]
                lane["rec"] = value & 0xFF
                lane["state"] = "resolved"
                continue
            target = value & 0x3FF
            lane["path"].append(lane["node"])
            if survivor.valid and target == survivor.root:
                lane["root"] = target
                lane["rec"] = survivor.rec
                lane["state"] = "resolved"
            else:
                lane["node"] = target
                lane["state"] = "pending"
                self.stats["hops"] += 1

    # ---------------- merge stage ----------------
    def merge_start(self, find):
        level = self.level_of(find["gray"])
        compress = []
        for lane in find["lanes"]:
            for node in lane["path"][:-1]:
                if node not in compress:
                    compress.append(node)
        merge = {
            "pixel": find["pixel"],
            "gray": find["gray"],
            "level": level,
            "lanes": find["lanes"],
            "compress": compress,
            "step": None,
        }
        if self.level_open is None:
            self.level_open = level
            merge["state"] = "m0"
        elif level != self.level_open:
            merge["state"] = "close"
        else:
            merge["state"] = "m0"
        return merge

    def substitute(self, root, rec):
        for earlier in self.history:
            if root in earlier["losers"]:
                root, rec = earlier["winner"]
        return root, rec

    def resolve_roots(self, merge):
        roots = []
        for lane in merge["lanes"]:
            if lane["forward"]:
                earlier = [item for item in self.history if item["pixel"] == lane["node"]]
                if not earlier or not earlier[0]["joined"]:
                    continue
                position = self.history.index(earlier[0])
                root, rec = earlier[0]["winner"]
                for later in self.history[position + 1:]:
                    if root in later["losers"]:
                        root, rec = later["winner"]
            else:
                root, rec = self.substitute(lane["root"], lane["rec"])
            if all(root != item[0] for item in roots):
                roots.append((root, rec))
        return roots

    def start_effective(self, rec, start, pass_end=False):
        if pass_end and self.touched[self.open_set][rec]:
            return self.level_open
        if self.touched[1 - self.open_set][rec]:
            return self.level_closed
        return start

    def plateau_test(self, data, level, start):
        cfg = self.cfg
        length = level - start
        area = data.area
        if length >= cfg.delta:
            growth = 0
        elif length + data.plen > cfg.delta:
            growth = area - data.prev
        else:
            growth = None
        stable = growth is not None and cfg.min_area <= area <= cfg.max_area
        stable = stable and 256 * growth <= cfg.max_variation * area
        if stable:
            self.push_snapshot({
                "kind": 0, "polarity": self.polarity, "gray": self.gray_of(level - 1),
                "area": area, "sx": data.sx, "sy": data.sy,
                "sxx": data.sxx, "syy": data.syy, "sxy": data.sxy,
            })
        return stable

    def first_touch(self, rec, data, level):
        return not self.touched[self.open_set][rec] and data.birth != level

    def touch(self, rec, data, level):
        """Plateau test at a record's first touch in the level; returns True if it was one."""
        if not self.first_touch(rec, data, level):
            return False
        start = self.start_effective(rec, data.start)
        self.plateau_test(data, level, start)
        data.plen = min(7, level - start)
        data.start = start
        data.prev = min(255, data.area)
        return True

    def pointer(self, root):
        return root & 0x3FF

    def write_back(self):
        survivor = self.survivor
        if not survivor.valid:
            return None
        full = survivor.new
        survivor.new = False
        return (survivor.rec, survivor.data.pack(), full)

    def wins(self, challenger_root, challenger, holder_root, holder):
        if challenger.area != holder.area:
            return challenger.area > holder.area
        if self.cfg.tie_birth and challenger.birth != holder.birth:
            return challenger.birth < holder.birth
        return challenger_root < holder_root

    def release(self, root, rec):
        self.alloc[rec] = False
        self.touched[0][rec] = False
        self.touched[1][rec] = False
        merge = self.current_merge
        merge["losers"].append(root)

    def merge_step(self, merge):
        """One cycle of the merge stage: (parent write, record write, record read, finished)."""
        self.current_merge = merge
        level = merge["level"]
        if merge["state"] == "close":
            closed = 1 - self.open_set
            if any(self.touched[closed]):
                self.stats["stall_close"] += 1
                return None, None, None, False
            self.open_set = closed
            self.level_closed = self.level_open
            self.level_open = level
            merge["state"] = "m0"
            return None, None, None, False

        survivor = self.survivor
        pixel = merge["pixel"]
        if merge["step"] is None:
            roots = self.resolve_roots(merge)
            merge["inside"] = survivor.valid and any(root == survivor.root for root, _ in roots)
            merge["new_roots"] = [item for item in roots if not (survivor.valid and item[0] == survivor.root)]
            need = len(roots)
            if self.snap_free() < need:
                self.stats["stall_snap"] += 1
                return None, None, None, False
            merge["step"] = 0
            merge["losers"] = []
            merge["writes"] = []
            merge["reads"] = []
            merge["touched_winner"] = False
        step = merge["step"]
        merge["step"] += 1
        parent_write = None
        record_write = None
        record_read = None
        new_roots = merge["new_roots"]
        count = len(new_roots)

        if step == 0 and not merge["inside"] and count == 0:
            # new component
            free = [index for index in range(RECORDS) if not self.alloc[index]]
            if not free:
                self.overflow = 1
                self.finish(merge, joined=False)
                return None, None, None, True
            rec = free[0]
            record_write = self.write_back()
            self.alloc[rec] = True
            sums = singleton(pixel)
            data = Record(area=sums[0], sx=sums[1], sy=sums[2], sxx=sums[3], syy=sums[4], sxy=sums[5],
                          birth=level, start=level, prev=0)
            survivor.valid = True
            survivor.root = pixel
            survivor.rec = rec
            survivor.data = data
            survivor.new = True
            parent_write = (pixel, 0x8000 | rec)
            self.finish(merge, joined=True)
            return parent_write, record_write, None, True

        if step == 0:
            if merge["inside"]:
                if self.touch(survivor.rec, survivor.data, level):
                    merge["touched_winner"] = True
                add_sums(survivor.data, singleton(pixel))
            else:
                record_write = self.write_back()
            if count == 0:
                merge["writes"] = [(pixel, self.pointer(survivor.root))]
                merge["writes"] += [(node, self.pointer(survivor.root)) for node in merge["compress"]]

        if step < count:
            root, rec = new_roots[step]
            record_read = rec
            merge["reads"].append((self.engine.cycle + 2, root, rec, self.engine.records[rec]))

        if count > 0 and 2 <= step <= count + 1:
            due, root, rec, value = merge["reads"][step - 2]
            data = Record.unpack(value)
            first = self.touch(rec, data, level)
            if step == 2 and not merge["inside"]:
                add_sums(data, singleton(pixel))
                survivor.valid = True
                survivor.root = root
                survivor.rec = rec
                survivor.data = data
                survivor.new = False
                merge["touched_winner"] = first
            else:
                if self.wins(root, data, survivor.root, survivor.data):
                    self.release(survivor.root, survivor.rec)
                    add_sums(data, (survivor.data.area, survivor.data.sx, survivor.data.sy,
                                    survivor.data.sxx, survivor.data.syy, survivor.data.sxy))
                    survivor.root = root
                    survivor.rec = rec
                    survivor.data = data
                    survivor.new = False
                    merge["touched_winner"] = first
                else:
                    self.release(root, rec)
                    add_sums(survivor.data, (data.area, data.sx, data.sy, data.sxx, data.syy, data.sxy))
            if step == count + 1:
                winner = self.pointer(survivor.root)
                merge["writes"] = [(pixel, winner)]
                merge["writes"] += [(loser, winner) for loser in merge["losers"]]
                merge["writes"] += [(node, winner) for node in merge["compress"] if node not in merge["losers"]]

        if count == 0 or step >= count + 2:
            if merge["writes"]:
                parent_write = merge["writes"].pop(0)
            if not merge["writes"]:
                if merge["touched_winner"]:
                    self.touched[self.open_set][survivor.rec] = True
                self.finish(merge, joined=True)
                return parent_write, record_write, record_read, True
        return parent_write, record_write, record_read, False

    def finish(self, merge, joined):
        if joined:
            self.processed[merge["pixel"]] = True
        winner = (self.survivor.root, self.survivor.rec)
        self.history.append({"pixel": merge["pixel"], "joined": joined, "winner": winner,
                             "losers": list(merge.get("losers", []))})
        self.history = self.history[-2:]


def run_tiles(tiles, cfgs, seed=1):
    """Run tiles back to back; returns beats, cycle counts and trailer intervals."""
    engine = Engine(seed)
    result = Result()
    for pixels, cfg in zip(tiles, cfgs):
        cycles, stats = engine.run_tile(pixels, cfg)
        result.cycles.append(cycles)
        result.stats.append(stats)
        # the bank handshake puts one idle cycle between tiles
        engine.fitter_step()
        engine.cycle += 1
    engine.drain()
    result.beats = engine.beats
    trailer_cycles = [cycle for cycle, beat in zip(engine.beat_cycles, engine.beats) if beat[0]]
    result.interval = [later - earlier for earlier, later in zip(trailer_cycles, trailer_cycles[1:])]
    return result


@dataclass
class Result:
    beats: list = field(default_factory=list)
    cycles: list = field(default_factory=list)
    interval: list = field(default_factory=list)
    stats: list = field(default_factory=list)
