# ----------------------------------------------------------------------------
# dp_bam_model.py   dp_bam reference model at transaction level
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TUNNELS        = 2
ENTRIES        = 512
TU_WORDS       = 64
WORD_RATE      = 2592          # 10 Mb/s units for one 64-bit word a 405 MHz cycle
CREDIT_BASE    = 32
MAX_PAYLOAD    = 16
FILL_RESET     = 0xBC
PDF_VIDEO      = 0x1
PDF_CLOCK_SYNC = 0x2
RESET_HOPIDS   = (8, 9)
IDLE_TIMEOUT   = 256
SWITCH_STOP    = 16            # edges from the clear beat to the last beat in the input register
INGRESS_CHECK  = 2             # edges from the input register to the write register
CLEAR_WAIT     = SWITCH_STOP + INGRESS_CHECK
CREDIT_LATENCY = 5
FILL_K         = 0xFF
LINK_RESERVE   = 6             # link FIFO words below which a due data word is not waited for

MASK64  = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# ----------------------------------------------------------------------------
# Header check
# ----------------------------------------------------------------------------

def crc8(data, crc=0):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def header_hec(header):
    return crc8(((header >> 8) & 0xFFFFFF).to_bytes(3, "big"))


def make_header(pdf, hopid, length, supp_id=0, hec=None):
    word = (pdf & 0xF) << 28 | (supp_id & 1) << 27 | (hopid & 0x7FF) << 16 | (length & 0xFF) << 8
    return word | (header_hec(word) if hec is None else hec & 0xFF)


@dataclass
class Header:
    pdf: int
    supp_id: int
    hopid: int
    length: int
    hec: int
    hec_ok: bool


def parse_header(beat_data):
    word = beat_data & 0xFFFFFFFF
    return Header(pdf=word >> 28 & 0xF,
                  supp_id=word >> 27 & 1,
                  hopid=word >> 16 & 0x7FF,
                  length=word >> 8 & 0xFF,
                  hec=word & 0xFF,
                  hec_ok=header_hec(word) == word & 0xFF)

# ----------------------------------------------------------------------------
# Ingress: framing, drop rules and steering
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    sop: bool
    eop: bool
    data: int


@dataclass
class Entry:
    first: bool
    data: int


class Ingress:
    """Steers beats to tunnels. `accepting` is the credit unit's view of the
    enables, which lags CTRL by the re-enable wait, and `hopid` holds the
    HopID that each path opened on. No two accepting paths share one."""

    def __init__(self):
        self.hopid = list(RESET_HOPIDS)
        self.accepting = [False] * TUNNELS
        self.open_tunnel = None
        self.drop_packets = 0
        self.lost_beats = 0
        self.irq_drop = False

    def tunnel_for(self, hopid):
        for tunnel in range(TUNNELS):
            if self.accepting[tunnel] and self.hopid[tunnel] == hopid:
                return tunnel
        return None

    def disable(self, tunnel):
        # The switch stops mid-packet on a path clear, so the packet is closed
        # here. Otherwise the re-enable would wait for an eop that never comes.
        self.accepting[tunnel] = False
        if self.open_tunnel == tunnel:
            self.open_tunnel = None

    def beat(self, beat):
        """Returns (tunnel, Entry) for a stored beat, else None."""
        if beat.sop:
            self.open_tunnel = None
            header = parse_header(beat.data)
            tunnel = self.tunnel_for(header.hopid) if header.hec_ok else None
            if tunnel is None:
                self.drop_packets = (self.drop_packets + 1) & 0xFFFFFFFF
                self.lost_beats = (self.lost_beats + 1) & 0xFFFFFFFF
                self.irq_drop = True
                return None
            if not beat.eop:
                self.open_tunnel = tunnel
            return tunnel, Entry(True, beat.data & MASK128)

        # payload of a dropped packet, or of no packet
        if self.open_tunnel is None:
            self.lost_beats = (self.lost_beats + 1) & 0xFFFFFFFF
            return None

        tunnel = self.open_tunnel
        if beat.eop:
            self.open_tunnel = None
        return tunnel, Entry(False, beat.data & MASK128)


def video_packet(hopid, words, hec=None):
    """Beats of one video packet carrying `words` (64-bit, even count)."""
    assert words and len(words) % 2 == 0 and len(words) <= 2 * MAX_PAYLOAD
    payload = len(words) // 2
    beats = [Beat(True, False, make_header(PDF_VIDEO, hopid, payload, hec=hec))]
    for i in range(payload):
        data = (words[2 * i + 1] & MASK64) << 64 | (words[2 * i] & MASK64)
        beats.append(Beat(False, i == payload - 1, data))
    return beats


def clock_sync_packet(hopid, words_per_tu, fill_code):
    return [Beat(True, False, make_header(PDF_CLOCK_SYNC, hopid, 1)),
            Beat(False, True, (fill_code & 0xFF) << 8 | (words_per_tu & 0x7F))]

# ----------------------------------------------------------------------------
# Buffer
# ----------------------------------------------------------------------------

def entry_location(entry):
    """(bank, row) of buffer entry n: bank n[0], row n[8:1]."""
    return entry & 1, entry >> 1 & 0xFF

# ----------------------------------------------------------------------------
# Bandwidth manager
# ----------------------------------------------------------------------------

def link_bandwidth(up, gen3, x2):
    if not up:
        return 0
    return (2000 if gen3 else 1000) * (2 if x2 else 1)


def available(link, reserved):
    return max(0, link - reserved)


def estimates(avail, requests):
    total = sum(requests)
    if total <= avail:
        return list(requests)
    return [avail * request // total for request in requests]


def credit_limit(estimate, enabled):
    return min(ENTRIES, CREDIT_BASE + estimate // 8) if enabled else 0


def pacing_limit(estimate):
    return min(TU_WORDS, -(-estimate * TU_WORDS // WORD_RATE))


@dataclass
class Allocation:
    link: int
    available: int
    estimates: list
    limits: list
    pacing: list


def allocate(up, gen3, x2, reserved, bw_req, enabled):
    link = link_bandwidth(up, gen3, x2)
    avail = available(link, reserved)
    requests = [bw_req[n] if enabled[n] else 0 for n in range(TUNNELS)]
    est = estimates(avail, requests)
    return Allocation(link=link,
                      available=avail,
                      estimates=est,
                      limits=[credit_limit(est[n], enabled[n]) for n in range(TUNNELS)],
                      pacing=[pacing_limit(e) for e in est])

# ----------------------------------------------------------------------------
# Credit unit, one call a core_clk edge
# ----------------------------------------------------------------------------

OFF, CLEARING, ON = "off", "clearing", "on"


@dataclass
class CreditPath:
    ctrl: bool = False
    limit: int = 0
    mode: str = OFF
    hopid: int = 0
    outstanding: int = 0
    counter_in: bool = False
    pending: int = 0
    clear_due: bool = False
    clear_age: int = None


@dataclass
class CreditBeat:
    tunnel: int
    hopid: int
    count: int


class CreditUnit:
    """R1 takes the buffer's read_issued flag, R2 updates the counters, R3
    loads the beat register. `edge` returns the beat presented after it.
    A path opens on the HopID given to `edge` and keeps it until it is off
    again. It opens only while the other path is off or holds another HopID,
    path 0 first on one edge."""

    def __init__(self, clear_wait=CLEAR_WAIT):
        self.clear_wait = clear_wait
        self.paths = [CreditPath() for _ in range(TUNNELS)]
        self.round_robin = 0
        self.beat = None

    def set_ctrl(self, tunnel, on):
        self.paths[tunnel].ctrl = on

    def set_limit(self, tunnel, limit):
        assert 0 <= limit <= ENTRIES
        self.paths[tunnel].limit = limit

    def accepting(self, tunnel):
        return self.paths[tunnel].mode == ON

    def _clash(self, tunnel, hopid, before):
        holders = [before[1 - tunnel]]
        if tunnel == 1:
            holders.append(self.paths[0])
        return any(p.mode != OFF and p.hopid == hopid for p in holders)

    def _turn_on(self, path, hopid, occupancy, read_issued):
        # A read flag still ahead of R1 is counted after the enable, so its
        # entry is part of O.
        path.mode = ON
        path.hopid = hopid
        path.clear_age = None
        path.outstanding = occupancy + int(read_issued)
        if path.limit > path.outstanding:
            path.pending += path.limit - path.outstanding
            path.outstanding = path.limit

    def edge(self, read_issued, occupancy, hopid=RESET_HOPIDS):
        before = [CreditPath(**vars(p)) for p in self.paths]

        # beat register (R3)
        wants = [p.clear_due or p.pending > 0 for p in before]
        winner = None
        if all(wants):
            winner = self.round_robin
        elif any(wants):
            winner = wants.index(True)
        self.beat = None
        if winner is not None:
            path = self.paths[winner]
            self.round_robin = 1 - winner
            if before[winner].clear_due:
                self.beat = CreditBeat(winner, before[winner].hopid, 0)
                path.clear_due = False
                path.clear_age = 0
            else:
                self.beat = CreditBeat(winner, before[winner].hopid, before[winner].pending)
                path.pending = 0

        for tunnel, (path, old) in enumerate(zip(self.paths, before)):
            path.counter_in = bool(read_issued[tunnel])

            # counter (R2)
            if old.mode == ON and old.ctrl and old.hopid == hopid[tunnel]:
                returned = False
                if old.counter_in:
                    if old.outstanding <= old.limit:
                        returned = True
                    else:
                        path.outstanding -= 1
                if old.limit > path.outstanding:
                    path.pending += old.limit - path.outstanding
                    path.outstanding = old.limit
                path.pending += int(returned)

            # disable or new HopID: path clear, pending and in-flight returns dropped
            elif old.mode == ON:
                path.mode = CLEARING
                path.clear_due = True
                path.pending = 0

            elif old.mode == OFF:
                if old.ctrl and not self._clash(tunnel, hopid[tunnel], before):
                    self._turn_on(path, hopid[tunnel], occupancy[tunnel], read_issued[tunnel])

            elif old.clear_age is not None:
                if old.clear_age + 1 >= self.clear_wait:
                    if old.ctrl and not self._clash(tunnel, hopid[tunnel], before):
                        self._turn_on(path, hopid[tunnel], occupancy[tunnel], read_issued[tunnel])
                    else:
                        path.mode = OFF
                        path.clear_age = None
                else:
                    path.clear_age = old.clear_age + 1

        return self.beat

    def reset(self):
        self.__init__(self.clear_wait)

# ----------------------------------------------------------------------------
# Re-pacer: TU generation
# ----------------------------------------------------------------------------

def fill_word(code):
    return int.from_bytes(bytes([code & 0xFF]) * 8, "little"), FILL_K


def clock_sync_settings(data):
    words = data & 0x7F
    return (TU_WORDS if words == 0 or words > TU_WORDS else words), data >> 8 & 0xFF


def stream_items(entries):
    """Video words and settings changes in buffer order. A settings change is
    ('sync', words_per_tu, fill_code)."""
    items = []
    pdf = None
    first_payload = False
    for entry in entries:
        if entry.first:
            pdf = entry.data >> 28 & 0xF
            first_payload = True
            continue
        if pdf == PDF_VIDEO:
            items.append(("word", entry.data & MASK64))
            items.append(("word", entry.data >> 64 & MASK64))
        elif pdf == PDF_CLOCK_SYNC and first_payload:
            items.append(("sync",) + clock_sync_settings(entry.data))
        first_payload = False
    return items


def due_data_slot(word_ready, link_level, stream_begun, buffer_holds):
    """'data', 'fill' or 'wait' for a due data slot. link_level is the core's
    count of link FIFO words, the output register included."""
    if word_ready:
        return "data"
    if stream_begun:
        return "wait" if link_level > LINK_RESERVE else "fill"
    return "wait" if buffer_holds else "fill"


@dataclass
class TuResult:
    words: list = field(default_factory=list)
    underruns: int = 0
    data_words: int = 0


def link_words(entries, pace_limit=TU_WORDS, words_per_tu=TU_WORDS,
               fill_code=FILL_RESET, extra_tus=0):
    """Link words of one tunnel with every entry already in the buffer and
    delivered ahead of the link, so that only a drained buffer gives fill.

    Clock-sync packets are decoded as soon as the words ahead of them have
    been sent, and apply from the next TU boundary. The stream ends with the
    TU that holds the last video word, plus `extra_tus` TUs of the idle tail."""
    items = stream_items(entries)
    result = TuResult()
    position = 0
    tail = extra_tus
    total = sum(1 for item in items if item[0] == "word")
    settings = (words_per_tu, fill_code)
    if total and pace_limit == 0:
        raise ValueError("a pacing limit of 0 sends no data word")

    def take_syncs():
        nonlocal position, settings
        while position < len(items) and items[position][0] == "sync":
            settings = items[position][1:]
            position += 1

    take_syncs()
    while True:
        if result.data_words == total:
            if tail == 0:
                break
            tail -= 1

        data_slots = min(settings[0], pace_limit)
        fill = fill_word(settings[1])
        for slot in range(TU_WORDS):
            if slot < data_slots and position < len(items):
                result.words.append((items[position][1], 0))
                result.data_words += 1
                position += 1
                take_syncs()
            else:
                if slot < data_slots:
                    result.underruns += 1
                result.words.append(fill)
    return result

# ----------------------------------------------------------------------------
# Expected output for a packet stream
# ----------------------------------------------------------------------------

def steer(beats, enabled=(True, True), hopid=RESET_HOPIDS):
    """Entries stored a tunnel, and the ingress counters. Tunnels enabled
    together on one HopID open path 0 only, and tunnel 1 waits."""
    ingress = Ingress()
    ingress.hopid = list(hopid)
    ingress.accepting = list(enabled)
    if all(enabled) and hopid[0] == hopid[1]:
        ingress.accepting[1] = False
    stored = [[] for _ in range(TUNNELS)]
    for beat in beats:
        taken = ingress.beat(beat)
        if taken is not None:
            stored[taken[0]].append(taken[1])
    return stored, ingress


def expected_stream(beats, enabled=(True, True), hopid=RESET_HOPIDS,
                    pace_limits=(TU_WORDS, TU_WORDS)):
    stored, ingress = steer(beats, enabled, hopid)
    links = [link_words(stored[n], pace_limit=pace_limits[n]) for n in range(TUNNELS)]
    return links, ingress

# ----------------------------------------------------------------------------
# Link stream checker
# ----------------------------------------------------------------------------

class LinkChecker:
    """Checks an observed word stream of one tunnel against its entries.

    Fill in a data slot is an underrun. A clock-sync setting may apply at any
    TU boundary once every video word ahead of it has been sent, since a late
    entry is decoded late. Pacing limits follow `pace_limits` in order, each
    change at a TU boundary."""

    def __init__(self, entries, pace_limits=(TU_WORDS,)):
        self.items = stream_items(entries)
        self.words = [item[1] for item in self.items if item[0] == "word"]
        self.pace_limits = list(pace_limits)
        self.errors = []
        self.underruns = 0
        self.sent = 0

    def _settings_after(self, sent):
        settings = (TU_WORDS, FILL_RESET)
        count = 0
        for item in self.items:
            if item[0] == "word":
                if count == sent:
                    break
                count += 1
            else:
                settings = item[1:]
        return settings

    def check(self, observed):
        if len(observed) % TU_WORDS:
            self.errors.append("stream does not end on a TU boundary")
            return False
        pace_index = 0
        settings_floor = (TU_WORDS, FILL_RESET)
        for start in range(0, len(observed) - TU_WORDS + 1, TU_WORDS):
            tu = observed[start:start + TU_WORDS]
            latest = self._settings_after(self.sent)
            choices = []
            for pace in range(pace_index, len(self.pace_limits)):
                for settings in (settings_floor, latest):
                    choices.append((pace, settings))
            matched = None
            for pace, settings in choices:
                data_slots = min(settings[0], self.pace_limits[pace])
                if self._tu_fits(tu, data_slots, settings[1]):
                    matched = (pace, settings, data_slots)
                    break
            if matched is None:
                self.errors.append(f"TU at word {start} fits no setting")
                return False
            pace_index, settings_floor, data_slots = matched
            for _, k in tu[:data_slots]:
                if k == FILL_K:
                    self.underruns += 1
                else:
                    self.sent += 1
        return True

    def _tu_fits(self, tu, data_slots, fill_code):
        fill = fill_word(fill_code)
        sent = self.sent
        for slot, word in enumerate(tu):
            if slot >= data_slots or word[1] == FILL_K:
                if word != fill:
                    return False
            else:
                if sent >= len(self.words) or word != (self.words[sent], 0):
                    return False
                sent += 1
        return True
