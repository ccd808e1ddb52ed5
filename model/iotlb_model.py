# ============================================================================
# iotlb_model.py  Architectural reference model of johnstone_iotlb
# ============================================================================

MASK12 = (1 << 12) - 1
MASK32 = (1 << 32) - 1
MASK36 = (1 << 36) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

OK = 0
CROSS = 1
PERM = 2
ATS_FAULT = 3
DISABLED = 4
UNCHECKED = 15

RESP_OKAY = 0
RESP_SLVERR = 2

PORTS = 4
FUNCTIONS = 64
CLASSES = 16
BANKS = 8
WAYS = 2
TRACKER_ENTRIES = 16
PORT_ENTRIES = TRACKER_ENTRIES // 2
PORT_RESERVE = TRACKER_ENTRIES // 8
PORT_DESCRIPTORS = 32

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_HIT_COUNT = 0x010
ADDR_MISS_COUNT = 0x014
ADDR_ATS_COUNT = 0x018
ADDR_CLASS_MASK = 0x040
ADDR_FUNC_CFG = 0x100
ADDR_FUNC_STAT = 0x200

CFG_RESET = dict(enable=1, klass=0, cap=8, burst=8, interval=1)
CLASS_MASK_RESET = 0xFFFF


class Ambiguous(Exception):
    """A case asked for an outcome that the specification leaves free."""


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def pack_cfg(enable, klass, cap, burst, interval):
    return ((enable & 1)
            | (klass & 0xF) << 1
            | (cap & 0x3F) << 5
            | (burst & 0x1F) << 11
            | (interval & 0xFFF) << 16)


def unpack_cfg(word):
    return dict(enable=word & 1,
                klass=(word >> 1) & 0xF,
                cap=(word >> 5) & 0x3F,
                burst=(word >> 11) & 0x1F,
                interval=(word >> 16) & 0xFFF)


def pack_stat(issued, waiting, tokens):
    return (issued & 0x3F) | (waiting & 0x3F) << 8 | (tokens & 0x1F) << 16


def page_of(vpn):
    return vpn & 7, (vpn >> 3) & 0xFF


def crosses(iova, length):
    return (iova & MASK12) + length > 4095


# ----------------------------------------------------------------------------
# Host page table
# ----------------------------------------------------------------------------

def mix(word):
    word = (word * 0x9E3779B97F4A7C15) & MASK64
    return word ^ (word >> 29)


def host_ppn(function, vpn, version):
    """Physical page that the host gives (function, vpn) at a table version."""
    word = (vpn & MASK36) | (function & 0x3F) << 36 | (version & 0xFFFF) << 42
    return mix(word) & MASK40


def host_attr(function, vpn):
    """Permission variation of the randomized host: (read, write, error)."""
    word = (vpn & MASK36) | (function & 0x3F) << 36 | 0xFFFF << 42
    kind = (mix(word) >> 40) & 0xF
    if kind == 0:
        return 0, 0, 1
    if kind == 1:
        return 1, 0, 0
    if kind == 2:
        return 0, 1, 0
    if kind == 3:
        return 0, 0, 0
    return 1, 1, 0


class PageTable:
    """The host's translations, with a version bumped by every invalidation."""

    def __init__(self):
        self.vary = False
        self.overrides = {}
        self.invals = []

    def version(self, function, vpn):
        return sum(1 for (f, base, size) in self.invals
                   if f == function and (vpn >> size) == (base >> size))

    def translate(self, function, vpn, version):
        key = (function, vpn, version)
        if key in self.overrides:
            return self.overrides[key]
        read, write, error = host_attr(function, vpn) if self.vary else (1, 1, 0)
        return host_ppn(function, vpn, version), read, write, error

    def invalidate(self, function, vpn, size):
        size = min(size, 36)
        self.invals.append((function, vpn & ~((1 << size) - 1), size))


def respond(translation, iova, posted):
    """Status and pa of a request answered from a translation."""
    ppn, read, write, error = translation
    if error:
        return ATS_FAULT, 0
    if (posted and not write) or (not posted and not read):
        return PERM, 0
    return OK, (ppn << 12) | (iova & MASK12)


# ----------------------------------------------------------------------------
# Model state
# ----------------------------------------------------------------------------

class Request:
    def __init__(self, port, tag, function, stream, iova, length, posted):
        self.port = port
        self.tag = tag
        self.function = function
        self.stream = stream
        self.iova = iova
        self.length = length
        self.posted = posted
        self.vpn = (iova >> 12) & MASK36
        self.fetch = None
        self.result = None
        self.answered = False


class Fetch:
    """One tracker entry: an ATS request and the misses merged onto it."""

    def __init__(self, port, function, vpn, version, held):
        self.port = port
        self.function = function
        self.vpn = vpn
        self.version = version
        self.held = held
        self.done = False
        self.stale = False
        self.refetched = False
        self.translation = None
        self.waiters = []
        # A fetch whose function has no token for it (cap 0, burst 0 or
        # spent) is a deferred miss and holds no tracker entry
        self.blocked = False


class CacheEntry:
    def __init__(self, function, vpn, translation, way, parity):
        self.function = function
        self.vpn = vpn
        self.translation = translation
        self.way = way
        self.parity = parity
        self.maybe = False


class Iotlb:
    """Outcomes at the ports of johnstone_iotlb, step by step.

    Requests are looked up in the order given. Completions of fetches that
    are not held take effect at the next settle() or drain(). Held fetches
    complete at release(). Where an outcome depends on timing that the
    specification leaves free, the affected figure is marked ambiguous.
    """

    def __init__(self):
        self.table = PageTable()
        self.reset_core()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def reset_core(self):
        self.cfg = [dict(CFG_RESET) for _ in range(FUNCTIONS)]
        self.class_mask = [CLASS_MASK_RESET] * CLASSES
        self.cache = {}
        self.fetches = []
        self.lists = {}
        self.hits = 0
        self.misses = 0
        self.ats = 0
        self.ambiguous_counts = False
        self.ats_per_page = {}
        self.ats_slack = False
        self.unordered_banks = set()
        self.requests_since_write = [0] * FUNCTIONS
        self.idle_clocks = [None] * FUNCTIONS
        self.fill_pending = set()
        self.inval_busy = False
        self.inval_scope = None
        self.held_pages = set()
        self.bank_fills = [0] * BANKS

    def reset_axi(self):
        """An AXI reset alone changes no register and no translation."""

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def read(self, addr):
        """Returns (data, mask, resp); mask clears bits the model can't fix."""
        if addr & 3:
            raise Ambiguous("the answer to an unaligned address is not specified")
        if addr == ADDR_ID:
            return 0x4A4F0000 + TRACKER_ENTRIES, MASK32, RESP_OKAY
        if addr == ADDR_STATUS:
            return int(self.inval_busy) << 1, MASK32 & ~0x3F00, RESP_OKAY
        if addr in (ADDR_HIT_COUNT, ADDR_MISS_COUNT):
            if self.ambiguous_counts:
                raise Ambiguous("hit and miss counts depend on timing")
            value = self.hits if addr == ADDR_HIT_COUNT else self.misses
            return value & MASK32, MASK32, RESP_OKAY
        if addr == ADDR_ATS_COUNT:
            if self.ats_slack:
                raise Ambiguous("ATS count depends on tracker reuse")
            return self.ats & MASK32, MASK32, RESP_OKAY
        if ADDR_CLASS_MASK <= addr < ADDR_CLASS_MASK + 4 * CLASSES:
            return self.class_mask[(addr - ADDR_CLASS_MASK) >> 2], MASK32, RESP_OKAY
        if ADDR_FUNC_CFG <= addr < ADDR_FUNC_CFG + 4 * FUNCTIONS:
            cfg = self.cfg[(addr - ADDR_FUNC_CFG) >> 2]
            return pack_cfg(**cfg), MASK32, RESP_OKAY
        if ADDR_FUNC_STAT <= addr < ADDR_FUNC_STAT + 4 * FUNCTIONS:
            # issued counts requests transferred and not yet completed, so
            # a request waiting in the request queue is not counted
            function = (addr - ADDR_FUNC_STAT) >> 2
            tokens, known = self.tokens(function)
            mask = MASK32 if known else MASK32 & ~(0x1F << 16)
            issued = sum(1 for f in self.fetches
                         if f.function == function and not f.done)
            if issued:
                raise Ambiguous("FUNC_STAT read with fetches outstanding")
            return pack_stat(0, 0, tokens), mask, RESP_OKAY
        return 0, MASK32, RESP_SLVERR

    def write(self, addr, data):
        """A FUNC_CFG write is answered once no request of the function waits
        in the request queue, so the new row holds for every request sent
        after the response. Deferred misses then retry under it."""
        if ADDR_CLASS_MASK <= addr < ADDR_CLASS_MASK + 4 * CLASSES and not addr & 3:
            self.class_mask[(addr - ADDR_CLASS_MASK) >> 2] = data & 0xFFFF
            return RESP_OKAY
        if ADDR_FUNC_CFG <= addr < ADDR_FUNC_CFG + 4 * FUNCTIONS and not addr & 3:
            function = (addr - ADDR_FUNC_CFG) >> 2
            self.cfg[function] = unpack_cfg(data)
            self.requests_since_write[function] = 0
            self.idle_clocks[function] = 0

            # Deferred misses that never sent a request answer DISABLED
            if not self.cfg[function]['enable']:
                for fetch in list(self.fetches):
                    if fetch.function == function and fetch.blocked:
                        self.fetches.remove(fetch)
                        for waiter in fetch.waiters:
                            waiter.result = (DISABLED, 0)
                            waiter.fetch = None
                return RESP_OKAY

            for fetch in self.fetches:
                if fetch.function == function and fetch.blocked:
                    cfg = self.cfg[function]
                    spent = cfg['interval'] == 0 and \
                        self.requests_since_write[function] >= cfg['burst']
                    if cfg['cap'] and cfg['burst'] and not spent:
                        fetch.blocked = False
                        self.count_ats(function, fetch.vpn)
            return RESP_OKAY
        return RESP_SLVERR

    def tokens(self, function):
        """Token count after the requests sent since the last row write.

        A request takes its token when it is committed to the request queue
        and is sent at its transfer, at most one queued request per function,
        so the port sees at most burst + W / interval + 1 requests in any W
        clocks.
        """
        cfg = self.cfg[function]
        used = self.requests_since_write[function]
        if cfg['interval'] == 0:
            return max(cfg['burst'] - used, 0), True
        idle = self.idle_clocks[function]
        if used == 0 or (idle is not None
                         and idle >= cfg['burst'] * cfg['interval'] + 16):
            return cfg['burst'], True
        return 0, False

    # ------------------------------------------------------------------
    # Cache
    # ------------------------------------------------------------------

    def find(self, function, vpn):
        bank, index = page_of(vpn)
        for entry in self.cache.get((bank, index), []):
            if entry.function == function and entry.vpn == vpn:
                return entry
        return None

    def lookup(self, function, vpn):
        entry = self.find(function, vpn)
        if entry is None:
            return None
        if entry.maybe:
            raise Ambiguous("page %#x of function %d may have been replaced"
                            % (vpn, function))
        return entry.translation

    def fill(self, function, vpn, translation):
        bank, index = page_of(vpn)
        entries = self.cache.setdefault((bank, index), [])
        if self.find(function, vpn) is not None:
            self.lookup(function, vpn)
            self.bank_fills[bank] = None
            return

        klass = self.cfg[function]['klass']
        allowed = [way for way in range(WAYS)
                   if self.class_mask[klass] >> (2 * bank + way) & 1]
        if not allowed:
            self.bank_fills[bank] = None
            return

        if len(allowed) == 1:
            way = allowed[0]
            for entry in list(entries):
                if entry.way == way:
                    entries.remove(entry)
                elif entry.way is None:
                    entry.maybe = True
            entries.append(CacheEntry(function, vpn, translation, way, None))
            self.bank_fills[bank] = None
            return

        # Two allowed ways: the plan's per-bank round-robin bit gives
        # alternate ways to successive fills of a bank. Its start value is
        # unknown, so only the parity of the fill count is tracked, and any
        # entry that another replacement policy could have evicted is
        # marked as unknown.
        count = self.bank_fills[bank]
        parity = None
        if count is not None and bank not in self.unordered_banks:
            parity = count % 2
        for entry in entries:
            keep = (len(entries) == 1 and entry.way is None
                    and entry.parity is not None and parity is not None
                    and entry.parity != parity)
            if not keep:
                entry.maybe = True
        entries.append(CacheEntry(function, vpn, translation, None, parity))
        if count is not None:
            self.bank_fills[bank] = count + 1

    def cacheable(self, function, vpn):
        bank, _ = page_of(vpn)
        klass = self.cfg[function]['klass']
        return bool(self.class_mask[klass] >> (2 * bank) & 3)

    def sweep(self, function, vpn, size):
        size = min(size, 36)
        for entries in self.cache.values():
            for entry in list(entries):
                if (entry.function == function
                        and (entry.vpn >> size) == (vpn >> size)):
                    entries.remove(entry)

    # ------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------

    def request(self, request):
        """Looks a request up. Its result is set once it is known."""
        if crosses(request.iova, request.length):
            # Whether a CROSS request counts as a lookup is not specified.
            self.ambiguous_counts = True
            request.result = (CROSS, 0)
            request.answered = True
            return

        function, vpn = request.function, request.vpn
        stream_list = self.lists.setdefault((request.port, request.stream), [])
        translation = self.lookup(function, vpn)
        if translation is not None:
            if (function, vpn) in self.fill_pending:
                self.ambiguous_counts = True
            self.hits += 1
            request.result = respond(translation, request.iova, request.posted)
            if request.posted and any(r.posted and not r.answered
                                      for r in stream_list):
                stream_list.append(request)
            else:
                request.answered = True
            return

        self.misses += 1
        stream_list.append(request)
        if not self.cfg[function]['enable']:
            request.result = (DISABLED, 0)
            return

        fetch = self.find_fetch(function, vpn)
        if fetch is None:
            fetch = self.new_fetch(request.port, function, vpn)
        elif fetch.done:
            # Merge onto an entry whose translation has arrived. It is ready
            # at once, unless the entry was reclaimed and fetches again.
            request.result = respond(fetch.translation, request.iova,
                                     request.posted)
            self.count_ats(function, vpn, certain=False)
        elif fetch.refetched:
            # Whether an entry that fetches again after an invalidation
            # takes merges before its new completion is not specified.
            self.count_ats(function, vpn, certain=False)
        elif not fetch.held:
            # The fill may land before this lookup reads the bank.
            self.ambiguous_counts = True
            translation = self.table.translate(function, vpn, fetch.version)
            if translation[3] or not self.cacheable(function, vpn):
                self.count_ats(function, vpn, certain=False)
        fetch.waiters.append(request)
        request.fetch = fetch

    def find_fetch(self, function, vpn):
        for fetch in self.fetches:
            if (fetch.function == function and fetch.vpn == vpn
                    and not fetch.stale):
                return fetch
        return None

    def new_fetch(self, port, function, vpn, certain=True):
        fetch = Fetch(port, function, vpn, self.table.version(function, vpn),
                      (function, vpn) in self.held_pages)
        self.fetches.append(fetch)
        cfg = self.cfg[function]
        spent = cfg['interval'] == 0 and \
            self.requests_since_write[function] >= cfg['burst']
        if cfg['cap'] == 0 or cfg['burst'] == 0 or spent:
            # No token: the miss is deferred until the row is written again
            fetch.blocked = True
        else:
            self.count_ats(function, vpn, certain)
        return fetch

    def count_ats(self, function, vpn, certain=True):
        low, high = self.ats_per_page.get((function, vpn), (0, 0))
        if certain:
            low += 1
            self.ats += 1
            self.requests_since_write[function] += 1
            self.idle_clocks[function] = 0
        else:
            self.ats_slack = True
        self.ats_per_page[(function, vpn)] = (low, high + 1)

    def complete(self, fetch):
        """The completion of a fetch arrives."""
        if fetch.stale:
            self.fetches.remove(fetch)
            waiters = [w for w in fetch.waiters if not w.answered]
            if waiters:
                other = self.find_fetch(fetch.function, fetch.vpn)
                refetch = self.new_fetch(fetch.port, fetch.function, fetch.vpn,
                                         certain=other is None)
                refetch.refetched = True
                refetch.waiters = waiters
                for waiter in waiters:
                    waiter.result = None
                    waiter.fetch = refetch
            return

        translation = self.table.translate(fetch.function, fetch.vpn,
                                           fetch.version)
        fetch.done = True
        fetch.translation = translation
        for waiter in fetch.waiters:
            if waiter.result is None:
                waiter.result = respond(translation, waiter.iova, waiter.posted)
        if not translation[3]:
            self.fill(fetch.function, fetch.vpn, translation)
            if self.find(fetch.function, fetch.vpn) is not None:
                self.fill_pending.add((fetch.function, fetch.vpn))

    def replay(self):
        """Answers list heads whose results are known, in list order."""
        for stream_list in self.lists.values():
            while stream_list and stream_list[0].result is not None:
                stream_list.pop(0).answered = True
        self.retire()

    def retire(self):
        """Error entries free after their last waiter, the others are kept."""
        for fetch in list(self.fetches):
            if fetch.done and all(w.answered for w in fetch.waiters):
                fetch.waiters = []
                if fetch.translation[3]:
                    self.fetches.remove(fetch)

    def settle(self, clocks):
        """Clocks pass: every completion that is not held arrives."""
        for function in range(FUNCTIONS):
            if self.idle_clocks[function] is not None:
                self.idle_clocks[function] += clocks
        while True:
            arriving = [f for f in self.fetches
                        if not f.done and not f.held and not f.blocked]
            if not arriving:
                break
            banks = [page_of(f.vpn)[0] for f in arriving if not f.stale]
            self.unordered_banks = {b for b in banks if banks.count(b) > 1}
            for fetch in arriving:
                self.complete(fetch)
            self.unordered_banks = set()
        self.replay()
        self.fill_pending.clear()

    def release(self, function, vpn):
        self.held_pages.discard((function, vpn))
        for fetch in self.fetches:
            if (fetch.function == function and fetch.vpn == vpn
                    and fetch.held and not fetch.done):
                fetch.held = False
                self.complete(fetch)
                self.replay()
                return
        raise ValueError("no held fetch for function %d page %#x"
                         % (function, vpn))

    def allocated(self):
        """Fetches that hold a tracker entry, taken in request order.

        A retained entry counts toward no limit, and a fetch without a token
        holds none. A port allocates while it is below PORT_ENTRIES entries
        in use and an entry is free. The priority that a starved port below
        PORT_RESERVE takes is left out. The RTL retries a deferred miss when
        it reaches the head of its list, so this order is an estimate. It
        serves to refuse a case that waits for a request that the tracker
        can't send.
        """
        per_port = [0] * PORTS
        granted = []
        for fetch in self.fetches:
            if fetch.blocked:
                continue
            if fetch.done and all(w.answered for w in fetch.waiters):
                continue
            if per_port[fetch.port] < PORT_ENTRIES and len(granted) < TRACKER_ENTRIES:
                per_port[fetch.port] += 1
                granted.append(fetch)
        return granted

    def entry_of(self, function, vpn):
        """Whether the open fetch of a page holds a tracker entry."""
        granted = self.allocated()
        return any(f.function == function and f.vpn == vpn and not f.done
                   for f in granted)

    def unanswered(self):
        return [r for l in self.lists.values() for r in l]

    def busy(self):
        return bool(self.unanswered()) or any(not f.done for f in self.fetches)

    # ------------------------------------------------------------------
    # Invalidation
    # ------------------------------------------------------------------

    def invalidate(self, function, vpn, size):
        size = min(size, 36)
        self.table.invalidate(function, vpn, size)
        self.sweep(function, vpn, size)
        for fetch in list(self.fetches):
            if fetch.function != function or (fetch.vpn >> size) != (vpn >> size):
                continue
            if not fetch.done:
                fetch.stale = True
                continue
            self.fetches.remove(fetch)
            waiters = [w for w in fetch.waiters if not w.answered]
            if waiters:
                refetch = self.new_fetch(fetch.port, function, fetch.vpn)
                refetch.refetched = True
                refetch.waiters = waiters
                for waiter in waiters:
                    waiter.result = None
                    waiter.fetch = refetch
        self.inval_scope = (function, vpn, size)
        self.inval_busy = True

    def inval_blocked(self):
        """What the invalidation completion still waits for, if anything."""
        function, vpn, size = self.inval_scope
        for fetch in self.fetches:
            if fetch.stale and fetch.held:
                return "held completion of page %#x" % fetch.vpn
        for stream_list in self.lists.values():
            blocked = False
            for request in stream_list:
                if request.result is None and request.fetch.held:
                    blocked = True
                if (blocked and request.fetch is None
                        and request.result[0] != DISABLED
                        and request.function == function
                        and (request.vpn >> size) == (vpn >> size)):
                    return "parked hit on page %#x" % request.vpn
        return None

    def inval_complete(self):
        self.inval_busy = False

    # ------------------------------------------------------------------
    # Counts for checks
    # ------------------------------------------------------------------

    def ats_range(self, function, vpn):
        return self.ats_per_page.get((function, vpn), (0, 0))
