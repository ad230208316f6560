import bisect
from collections import deque

# PRIMITIVE WORD
KIND_HIT = 0
KIND_TIME = 1
KIND_WRITE = 2
KIND_READ = 3

TIME_MASK = (1 << 62) - 1
TICK_MASK = 0x7FFF
TICK_RANGE = 1 << 15
WIRES = 512
PLANES = 3
FIRST_DROPPED_CHANNEL = 1536

# REGISTER ADDRESSES
REG_ID = 0x00
REG_TICK_GAP = 0x01
REG_CHARGE_MIN = 0x02
REG_CHARGE_MAX = 0x03
REG_HIT_WINDOW = 0x04
REG_WIRE_SPAN_WINDOW = 0x05
REG_TICK_SPAN_WINDOW = 0x06
REG_COINCIDENCE = 0x07
REG_BIN_WIDTH = 0x08
REG_BURST_THRESHOLD = 0x09
REG_DROPPED_CHANNELS = 0x10
REG_TRUNCATED = 0x11
REG_OVERSIZED = 0x12
REG_FORCED = 0x13
REG_DROPPED_RECORDS = 0x14
REG_STREAM_TIME_LOW = 0x15
REG_STREAM_TIME_HIGH = 0x16
REG_BURST_SUM = 0x17
REG_BIN_START = 0x18

ID_VALUE = 0x4C454354
COUNTER_MAX = 65535

# CLUSTER LIMITS
CHARGE_LIMIT = 131071
WIRE_SPAN_LIMIT = 15
TICK_SPAN_LIMIT = 127
HIT_LIMIT = 31

# COINCIDENCE AND BURST
HORIZON_SPAN = 127
SURVIVOR_BUFFER = 4
RING_BINS = 256
BIN_COUNT_MAX = 65535
BIN_WIDTH_MIN = 7812
BIN_WIDTH_MAX = 195312

# SIZE
LABELS = 48

# OUTPUT RECORD TYPES
TYPE_CLUSTER = 0x1
TYPE_CANDIDATE = 0x2
TYPE_READBACK = 0x3


class AmbiguousStream(Exception):
    """The stream reaches a case whose outcome the interface leaves free."""


class ModelError(Exception):
    """An internal consistency check of the model failed."""


# WORD ENCODERS

def hit_word(channel, tick, charge, over_threshold=0, peak=0):
    return ((KIND_HIT << 62) | ((channel & 0x7FF) << 51) | ((tick & TICK_MASK) << 36)
            | ((over_threshold & 0xFF) << 28) | ((peak & 0xFFF) << 16) | (charge & 0xFFFF))


def time_word(value):
    return (KIND_TIME << 62) | (value & TIME_MASK)


def write_word(address, value, unused=0):
    return (KIND_WRITE << 62) | ((address & 0x3F) << 56) | ((unused & 0xFFFFFF) << 32) | (value & 0xFFFFFFFF)


def read_word(address, unused=0):
    return (KIND_READ << 62) | ((address & 0x3F) << 56) | (unused & ((1 << 56) - 1))


# REGISTERS

class Registers:

    def __init__(self):
        self.tick_gap = 8
        self.charge_min = 0
        self.charge_max = CHARGE_LIMIT
        self.hits_min = 1
        self.hits_max = HIT_LIMIT
        self.wire_span_min = 0
        self.wire_span_max = WIRE_SPAN_LIMIT
        self.tick_span_min = 0
        self.tick_span_max = TICK_SPAN_LIMIT
        self.planes_required = 1
        self.window = 16
        self.bin_width = 7812
        self.burst_threshold = 256

    def write(self, address, value):
        if address == REG_TICK_GAP:
            self.tick_gap = value & 0xFF
        elif address == REG_CHARGE_MIN:
            self.charge_min = value & 0x1FFFF
        elif address == REG_CHARGE_MAX:
            self.charge_max = value & 0x1FFFF
        elif address == REG_HIT_WINDOW:
            self.hits_min = value & 0x1F
            self.hits_max = (value >> 8) & 0x1F
        elif address == REG_WIRE_SPAN_WINDOW:
            self.wire_span_min = value & 0xF
            self.wire_span_max = (value >> 8) & 0xF
        elif address == REG_TICK_SPAN_WINDOW:
            self.tick_span_min = value & 0x7F
            self.tick_span_max = (value >> 8) & 0x7F
        elif address == REG_COINCIDENCE:
            self.planes_required = value & 0x3
            self.window = (value >> 8) & 0xFF
        elif address == REG_BIN_WIDTH:
            # A width outside 4 to 100 ms leaves the register as it was
            width = value & 0x3FFFF
            if BIN_WIDTH_MIN <= width <= BIN_WIDTH_MAX:
                self.bin_width = width
        elif address == REG_BURST_THRESHOLD:
            self.burst_threshold = value & 0xFFFFFF

    def read(self, address):
        if address == REG_TICK_GAP:
            return self.tick_gap
        if address == REG_CHARGE_MIN:
            return self.charge_min
        if address == REG_CHARGE_MAX:
            return self.charge_max
        if address == REG_HIT_WINDOW:
            return self.hits_min | (self.hits_max << 8)
        if address == REG_WIRE_SPAN_WINDOW:
            return self.wire_span_min | (self.wire_span_max << 8)
        if address == REG_TICK_SPAN_WINDOW:
            return self.tick_span_min | (self.tick_span_max << 8)
        if address == REG_COINCIDENCE:
            return self.planes_required | (self.window << 8)
        if address == REG_BIN_WIDTH:
            return self.bin_width
        if address == REG_BURST_THRESHOLD:
            return self.burst_threshold
        return None


# CLUSTERS

class Cluster:
    __slots__ = ("serial", "plane", "hits", "newest", "labels", "parent", "is_open")

    def __init__(self, serial, plane):
        self.serial = serial
        self.plane = plane
        self.hits = []
        self.newest = 0
        self.labels = 1
        self.parent = self
        self.is_open = True

    def root(self):
        node = self
        while node.parent is not node:
            node = node.parent
        top = node
        node = self
        while node.parent is not top:
            node.parent, node = top, node.parent
        return top


class Survivor:
    __slots__ = ("plane", "corner", "summary", "truncated", "step", "newest")

    def __init__(self, plane, corner, summary, truncated, step, newest):
        self.plane = plane
        self.corner = corner
        self.summary = summary
        self.truncated = truncated
        self.step = step           # word that closed the cluster
        self.newest = newest


def cluster_summary(hits):
    corner = min(time for _, time, _ in hits)
    corner_wire = min(wire for wire, _, _ in hits)
    charge = sum(charge for _, _, charge in hits)
    wire_span = max(wire for wire, _, _ in hits) - corner_wire
    tick_span = max(time for _, time, _ in hits) - corner
    wire_moment = sum(charge * (wire - corner_wire) for wire, _, charge in hits)
    tick_moment = sum(charge * (time - corner) for _, time, charge in hits)
    oversized = (charge > CHARGE_LIMIT or wire_span > WIRE_SPAN_LIMIT
                 or tick_span > TICK_SPAN_LIMIT or len(hits) > HIT_LIMIT)
    return {
        "corner": corner, "corner_wire": corner_wire, "charge": charge,
        "wire_moment": wire_moment, "tick_moment": tick_moment,
        "wire_span": wire_span, "tick_span": tick_span,
        "hit_count": len(hits), "oversized": oversized,
    }


def cluster_words(plane, summary, truncated, forced=False):
    header = ((TYPE_CLUSTER << 28) | (4 << 24) | (plane << 22) | (int(truncated) << 21)
              | (int(forced) << 20) | (summary["hit_count"] << 15) | (summary["wire_span"] << 11)
              | (summary["tick_span"] << 4))
    return (header,
            summary["corner"] & 0xFFFFFFFF,
            (summary["corner_wire"] << 17) | summary["charge"],
            summary["wire_moment"],
            summary["tick_moment"])


# RESULT

class Result:

    def __init__(self):
        self.records = [[] for _ in range(PLANES)]
        self.candidates = []
        self.replies = []
        self.counters = {}
        self.cycles = 0
        self.word_count = 0
        self.control_words = 0
        self.leading_writes = 0
        self.plane_costs = [0] * PLANES
        self.most_pending = [0] * PLANES
        self.closed_bins = 0

    def output_lines(self):
        lines = []
        for plane in range(PLANES):
            for words in sorted(self.records[plane], key=lambda item: (item[1], item[2], item)):
                lines.append(" ".join("%08x" % word for word in words))
        for words in self.candidates:
            lines.append(" ".join("%08x" % word for word in words))
        for words in self.replies:
            lines.append(" ".join("%08x" % word for word in words))
        return lines


# MODEL

class Model:

    def __init__(self, labels=LABELS, buffer=SURVIVOR_BUFFER):
        self.label_count = labels
        self.buffer = buffer       # None leaves the survivor buffers unbounded
        self.registers = Registers()
        self.result = Result()
        self.stream_time = 0
        self.next_serial = 0

        self.open_clusters = [dict() for _ in range(PLANES)]
        self.wire_newest = [dict() for _ in range(PLANES)]

        self.survivor_times = [[] for _ in range(PLANES)]
        self.known = [[] for _ in range(PLANES)]
        self.decided_times = [[] for _ in range(PLANES)]
        self.pending = []
        self.steps = 0

        self.leading = True
        self.time_started = False
        self.bin_start = 0
        self.open_bin_width = 0
        self.ring = deque([0] * RING_BINS)
        self.burst_sum = 0
        self.kept_times = []

        self.dropped_channels = 0
        self.truncated = 0
        self.oversized = 0
        self.forced = 0
        self.dropped_records = 0

    # STREAM

    def run(self, words):
        for word in words:
            self.step(word)
        return self.finish()

    def step(self, word):
        kind = (word >> 62) & 0x3
        self.steps += 1

        # Configuration writes that lead the stream fall outside the throughput rule
        if kind == KIND_WRITE and self.leading:
            self.result.leading_writes += 1
        else:
            self.leading = False
            self.result.word_count += 1
            if kind in (KIND_WRITE, KIND_READ):
                self.result.control_words += 1

        if kind == KIND_HIT:
            self._take_hit(word)
        elif kind == KIND_TIME:
            for plane in range(PLANES):
                self.result.plane_costs[plane] += 2
            value = word & TIME_MASK
            if value >= self.stream_time:
                self.stream_time = value
            self._start_time()
        elif kind == KIND_WRITE:
            self.registers.write((word >> 56) & 0x3F, word & 0xFFFFFFFF)
        else:
            address = (word >> 56) & 0x3F
            header = (TYPE_READBACK << 28) | (1 << 24) | address
            self.result.replies.append((header, self.read_register(address)))

        self._settle()

    def finish(self):
        result = self.result
        result.cycles = max(result.word_count, max(result.plane_costs))
        result.counters = {
            "DROPPED_CHANNELS": self.dropped_channels,
            "TRUNCATED": self.truncated,
            "OVERSIZED": self.oversized,
            "FORCED": self.forced,
            "DROPPED_RECORDS": self.dropped_records,
            "BURST_SUM": self.burst_sum,
            "BIN_START": self.bin_start if self.time_started else 0,
        }
        return result

    def read_register(self, address):
        value = self.registers.read(address)
        if value is not None:
            return value
        if address == REG_ID:
            return ID_VALUE
        if address == REG_DROPPED_CHANNELS:
            return self.dropped_channels
        if address == REG_TRUNCATED:
            return self.truncated
        if address == REG_OVERSIZED:
            return self.oversized
        if address == REG_FORCED:
            return self.forced
        if address == REG_DROPPED_RECORDS:
            return self.dropped_records
        if address == REG_STREAM_TIME_LOW:
            return self.stream_time & 0xFFFFFFFF
        if address == REG_STREAM_TIME_HIGH:
            return (self.stream_time >> 32) & 0x3FFFFFFF
        if address == REG_BURST_SUM:
            return self.burst_sum
        if address == REG_BIN_START:
            return (self.bin_start & 0xFFFFFFFF) if self.time_started else 0
        return 0

    def _start_time(self):
        if not self.time_started:
            self.time_started = True
            self.bin_start = self.stream_time
            self.open_bin_width = self.registers.bin_width

    # HITS

    def _take_hit(self, word):
        channel = (word >> 51) & 0x7FF
        if channel >= FIRST_DROPPED_CHANNEL:
            self.dropped_channels = min(self.dropped_channels + 1, COUNTER_MAX)
            return

        tick = (word >> 36) & TICK_MASK
        charge = word & 0xFFFF
        candidate = (self.stream_time & ~TICK_MASK) | tick
        time = candidate if candidate >= self.stream_time else candidate + TICK_RANGE
        self.stream_time = time
        self._start_time()
        self._close_due()

        plane = channel // WIRES
        wire = channel % WIRES
        gap = self.registers.tick_gap

        joined = {}
        for neighbour in (wire - 1, wire, wire + 1):
            entry = self.wire_newest[plane].get(neighbour)
            if entry is None:
                continue
            hit_time, cluster = entry
            top = cluster.root()
            if top.is_open and time - hit_time <= gap:
                joined[top.serial] = top

        self.result.plane_costs[plane] += 2 * max(1, len(joined))

        if joined:
            roots = [joined[serial] for serial in sorted(joined)]
            target = roots[0]
            for other in roots[1:]:
                other.parent = target
                target.hits.extend(other.hits)
                target.labels += other.labels
                target.newest = max(target.newest, other.newest)
                del self.open_clusters[plane][other.serial]
        else:
            self._make_room(plane, time, gap)
            target = Cluster(self.next_serial, plane)
            self.next_serial += 1
            self.open_clusters[plane][target.serial] = target

        target.hits.append((wire, time, charge))
        target.newest = time
        self.wire_newest[plane][wire] = (time, target)

    def _make_room(self, plane, time, gap):
        clusters = list(self.open_clusters[plane].values())
        held = sum(cluster.labels for cluster in clusters)
        if (held >= self.label_count) != (len(clusters) >= self.label_count):
            raise AmbiguousStream("plane %d time %d: label count and cluster count disagree "
                                  "on a forced close" % (plane, time))
        if held < self.label_count:
            return

        oldest = min(cluster.newest for cluster in clusters)
        victims = [cluster for cluster in clusters if cluster.newest == oldest]
        if len(victims) > 1:
            raise AmbiguousStream("plane %d time %d: forced close between equal newest times %d"
                                  % (plane, time, oldest))
        self.truncated = min(self.truncated + 1, COUNTER_MAX)
        self._close(victims[0], truncated=True)

    # CLOSING AND CUTS

    def _close_due(self):
        gap = self.registers.tick_gap
        for plane in range(PLANES):
            due = [cluster for cluster in self.open_clusters[plane].values()
                   if cluster.newest + gap < self.stream_time]
            # The closer takes due roots in the order of their newest hits
            for cluster in sorted(due, key=lambda cluster: (cluster.newest, cluster.serial)):
                self._close(cluster, truncated=False)

    def _close(self, cluster, truncated):
        plane = cluster.plane
        cluster.is_open = False
        del self.open_clusters[plane][cluster.serial]

        summary = cluster_summary(cluster.hits)
        if summary["oversized"]:
            self.oversized = min(self.oversized + 1, COUNTER_MAX)
            return
        registers = self.registers
        passed = (registers.charge_min <= summary["charge"] <= registers.charge_max
                  and registers.hits_min <= summary["hit_count"] <= registers.hits_max
                  and registers.wire_span_min <= summary["wire_span"] <= registers.wire_span_max
                  and registers.tick_span_min <= summary["tick_span"] <= registers.tick_span_max)
        if not passed:
            return

        corner = summary["corner"]
        self._check_late_survivor(plane, corner)
        survivor = Survivor(plane, corner, summary, truncated, self.steps, cluster.newest)
        bisect.insort(self.survivor_times[plane], corner)
        self.known[plane].append(survivor)
        if registers.planes_required <= 1:
            self._keep(survivor)
        else:
            self.pending.append(survivor)

    def _check_late_survivor(self, plane, corner):
        for other in range(PLANES):
            if other == plane:
                continue
            times = self.decided_times[other]
            index = bisect.bisect_left(times, (corner - 255,))
            while index < len(times) and times[index][0] <= corner + 255:
                decided_corner, window = times[index]
                if abs(decided_corner - corner) <= window:
                    raise ModelError("survivor at %d on plane %d arrives after plane %d decided %d"
                                     % (corner, plane, other, decided_corner))
                index += 1

    # COINCIDENCE AND BURST

    def _horizons(self):
        horizons = []
        for plane in range(PLANES):
            horizon = self.stream_time
            for cluster in self.open_clusters[plane].values():
                horizon = min(horizon, cluster.newest - HORIZON_SPAN)
            horizons.append(horizon)
        return horizons

    def _settle(self):
        self._close_due()
        horizons = self._horizons()
        window = self.registers.window
        required = max(1, self.registers.planes_required)

        waiting = []
        for survivor in self.pending:
            limit = survivor.corner + window
            if required == 1:
                self._keep(survivor)
            elif all(horizons[other] > limit for other in range(PLANES) if other != survivor.plane):
                self._decide(survivor, window, required)
            else:
                waiting.append(survivor)
        for plane in range(PLANES):
            waiting = self._force(plane, waiting, window, required)
        self.pending = waiting

        for plane in range(PLANES):
            count = sum(1 for survivor in waiting if survivor.plane == plane)
            self.result.most_pending[plane] = max(self.result.most_pending[plane], count)

        if self.time_started:
            self._close_bins(min(horizons), window)

    def _decide(self, survivor, window, required):
        corner = survivor.corner
        planes = 1
        for other in range(PLANES):
            if other == survivor.plane:
                continue
            times = self.survivor_times[other]
            index = bisect.bisect_left(times, corner - window)
            if index < len(times) and times[index] <= corner + window:
                planes += 1
        bisect.insort(self.decided_times[survivor.plane], (corner, window))
        if planes >= required:
            self._keep(survivor)

    def _force(self, plane, waiting, window, required):
        # A buffer holds SURVIVOR_BUFFER undecided survivors of its plane, taken in the order that
        # their clusters closed. While more wait, the oldest survivor in the buffer is decided on
        # the survivors already known, flagged and counted. The decision belongs to the word that
        # filled the buffer, whatever word follows, because the kept set and the bins may not
        # depend on pacing.
        while True:
            queue = [survivor for survivor in waiting if survivor.plane == plane]
            if self.buffer is None or len(queue) <= self.buffer:
                return waiting
            buffered = queue[:self.buffer]
            probe = min(buffered, key=lambda survivor: survivor.corner)
            arrival = (probe.step, probe.newest)
            if (sum(1 for survivor in queue if survivor.corner <= probe.corner) > 1
                    or any((survivor.step, survivor.newest) <= arrival for survivor in queue[self.buffer:])):
                raise AmbiguousStream("plane %d: forced decision at %d has no single oldest survivor"
                                      % (plane, probe.corner))
            planes = 1
            for other in range(PLANES):
                if other == plane:
                    continue
                near = [survivor for survivor in self.known[other]
                        if abs(survivor.corner - probe.corner) <= window]
                if any(survivor.step >= self.steps for survivor in near):
                    raise AmbiguousStream("plane %d: forced decision at %d meets a partner closed by the "
                                          "same word" % (plane, probe.corner))
                if near:
                    planes += 1
            self.forced = min(self.forced + 1, COUNTER_MAX)
            waiting = [survivor for survivor in waiting if survivor is not probe]
            if planes >= required:
                self._keep(probe, forced=True)

    def _keep(self, survivor, forced=False):
        words = cluster_words(survivor.plane, survivor.summary, survivor.truncated, forced)
        self.result.records[survivor.plane].append(words)
        if survivor.corner < self.bin_start:
            raise ModelError("kept survivor at %d falls in a closed bin" % survivor.corner)
        bisect.insort(self.kept_times, survivor.corner)

    def _close_bins(self, horizon, window):
        registers = self.registers
        while True:
            width = self.open_bin_width
            end = self.bin_start + width
            if end + window > horizon:
                return

            if self.burst_sum == 0 and width == registers.bin_width:
                closable = (horizon - window - self.bin_start) // width
                if self.kept_times:
                    closable = min(closable, (self.kept_times[0] - self.bin_start) // width)
                if closable > 1:
                    self.bin_start += closable * width
                    self.result.closed_bins += closable
                    continue

            index = bisect.bisect_left(self.kept_times, end)
            count = min(index, BIN_COUNT_MAX)
            del self.kept_times[:index]

            before = self.burst_sum
            self.burst_sum += count - self.ring.popleft()
            self.ring.append(count)
            if before < registers.burst_threshold <= self.burst_sum:
                header = (TYPE_CANDIDATE << 28) | (2 << 24)
                self.result.candidates.append((header, self.bin_start & 0xFFFFFFFF, self.burst_sum))

            self.bin_start = end
            self.open_bin_width = registers.bin_width
            self.result.closed_bins += 1


def run_stream(words, labels=LABELS):
    return Model(labels).run(words)
