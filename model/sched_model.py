from collections import deque
from dataclasses import dataclass, field

SLICES = 4
SERVICES = 32
PRIORITIES = 4
SIZE_BUCKETS = 4
KEYS = PRIORITIES * SIZE_BUCKETS
WORKERS = 2048
COUNTERS = 256
SUMMARY_AGE = 6

# a request that enters its queue in the slot that grants the queue's last entry
LATE_CHANGE_AGE = 4

IDENTIFICATION = 0x5253_0001

REASON_NO_REQUEST = 0
REASON_NO_CREDIT = 1
REASON_DISABLED = 2
REASON_PARITY = 3

TARGET_BUCKET = 1
TARGET_LINK = 2
TARGET_WORKER = 3

BUCKET_WORD_BITS = 34
LINK_WORD_BITS = 10
WORKER_WORD_BITS = 39


def size_bucket(size):
    if size < 256:
        return 0
    if size < 1024:
        return 1
    if size < 4096:
        return 2
    return 3


def queue_key(priority, size):
    return priority * SIZE_BUCKETS + size_bucket(size)


def queue_number(service, key):
    return service * KEYS + key


def descriptor(service, priority, size, tag, opaque=0):
    return (service & 0x1F) | (priority & 3) << 5 | (size & 0xFFFF) << 7 | (opaque & ((1 << 30) - 1)) << 23 | tag << 53


def grant_word(worker, granted, code, service, priority, tag):
    return worker | granted << 11 | code << 12 | service << 14 | priority << 19 | tag << 21


def parity(value):
    return bin(value).count("1") & 1


def worker_entry(enable, service, credit, user):
    data = enable | service << 1 | credit << 6 | user << 14
    return data | parity(data) << 38


def flip_mask(first_bit, second_bit, second_enable, word_bits):
    mask = 0
    for bit, on in ((first_bit, True), (second_bit, second_enable)):
        if on and bit < word_bits:
            mask ^= 1 << bit
    return mask


@dataclass
class Request:
    slice: int
    service: int
    priority: int
    size: int
    tag: int

    @property
    def key(self):
        return queue_key(self.priority, self.size)


@dataclass
class Response:
    worker: int
    granted: int
    code: int
    service: int
    priority: int = 0
    tag: int = 0
    missed: bool = False

    @property
    def word(self):
        return grant_word(self.worker, self.granted, self.code, self.service, self.priority, self.tag)


class TieError(Exception):
    pass


class AmbiguousCase(Exception):
    pass


@dataclass
class Slice:
    queues: dict = field(default_factory=dict)
    leaked: int = 0
    corrected: int = 0
    uncorrectable: int = 0
    link_errors: int = 0
    bad_words: dict = field(default_factory=dict)
    bad_links: set = field(default_factory=set)

    def queue(self, number):
        return self.queues.setdefault(number, deque())

    def occupancy(self):
        return self.leaked + sum(len(q) for q in self.queues.values())

    def best_key(self, service):
        for key in range(KEYS):
            if self.queues.get(queue_number(service, key)):
                return key
        return None

    def read_word(self, number):
        flips = self.bad_words.pop(number, 0)
        count = bin(flips).count("1")
        if count == 1:
            self.corrected += 1
        elif count == 2:
            self.uncorrectable += 1
            dropped = self.queues.pop(number, deque())
            self.leaked += len(dropped)
            for request in dropped:
                self.bad_links.discard(id(request))
            return False
        return True

    def enqueue(self, request, bucket_mask=None, link_mask=None):
        # a mask is given when an injection is armed, because an enqueue writes both memories
        number = queue_number(request.service, request.key)
        self.read_word(number)
        queue = self.queue(number)
        if link_mask is not None:
            if not queue:
                raise AmbiguousCase("link injection needs an enqueue behind a tail")
            if link_mask:
                self.bad_links.add(id(queue[-1]))
        queue.append(request)
        if bucket_mask:
            self.bad_words[number] = bucket_mask

    def dequeue(self, service, key):
        number = queue_number(service, key)
        if not self.read_word(number):
            return None
        queue = self.queue(number)
        request = queue.popleft()
        if id(request) in self.bad_links:
            if not queue:
                raise AmbiguousCase("link error on the last entry of a queue")
            self.link_errors += 1
            self.leaked += len(queue)
            queue.clear()
        self.bad_links.discard(id(request))
        return request


# Every request that the model holds is visible to every pull. Callers keep
# enqueues and the pulls that must see them in separate phases.
class Scheduler:

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.workers = [0] * WORKERS
        self.counters = [0] * COUNTERS
        self.worker_parity_errors = 0
        self.inject = 0
        self.armed = None
        self.captured_high = 0
        self.refunds = []
        self.pending = None

    def core_reset(self):
        for s in self.slices:
            s.queues.clear()
            s.bad_words.clear()
            s.bad_links.clear()
            s.leaked = 0
            s.corrected = 0
            s.uncorrectable = 0
            s.link_errors = 0
        self.workers = [0] * WORKERS
        self.counters = [0] * COUNTERS
        self.worker_parity_errors = 0
        self.inject = 0
        self.armed = None
        self.captured_high = 0
        self.refunds = []

    # register access waiting on the management side of the port
    def hold(self, address, data, write):
        self.pending = (address, data, write)

    # An access that is pending when both resets are applied together is
    # dropped, so it never reaches the registers or the tables.
    def both_resets(self):
        self.core_reset()
        self.pending = None

    # error injection

    def arm(self, data):
        target = data >> 2 & 3
        first, second, second_enable = data >> 4 & 0x3F, data >> 10 & 0x3F, data >> 16 & 1
        bits = {TARGET_BUCKET: BUCKET_WORD_BITS, TARGET_LINK: LINK_WORD_BITS, TARGET_WORKER: WORKER_WORD_BITS}
        if target not in bits:
            raise AmbiguousCase("armed without a target")
        if second_enable and first == second:
            raise AmbiguousCase("one bit named twice")
        self.armed = (target, data & 3, flip_mask(first, second, second_enable, bits[target]))

    def take_mask(self, target, index=None):
        if self.armed is None or self.armed[0] != target:
            return None
        if index is not None and self.armed[1] != index:
            return None
        mask = self.armed[2]
        self.armed = None
        self.inject &= ~(1 << 31)
        return mask

    def armed_for(self, target, index=None):
        return self.armed is not None and self.armed[0] == target and (index is None or self.armed[1] == index)

    # worker table

    def write_worker(self, worker, entry):
        mask = self.take_mask(TARGET_WORKER)
        self.workers[worker] = entry ^ (mask or 0)

    def worker_fields(self, worker):
        entry = self.workers[worker]
        return {
            "enable": entry & 1,
            "service": entry >> 1 & 0x1F,
            "credit": entry >> 6 & 0xFF,
            "user": entry >> 14 & 0xFFFFFF,
            "bad": parity(entry),
        }

    def with_credit(self, worker, credit):
        f = self.worker_fields(worker)
        return worker_entry(f["enable"], f["service"], credit, f["user"])

    # requests

    def enqueue(self, port, data):
        request = Request(port, data & 0x1F, data >> 5 & 3, data >> 7 & 0xFFFF, data >> 53)
        bucket_mask = self.take_mask(TARGET_BUCKET, port)
        link_mask = self.take_mask(TARGET_LINK, port)
        self.slices[port].enqueue(request, bucket_mask, link_mask)
        return request

    def pick(self, service):
        best = None
        tied = []
        for index, s in enumerate(self.slices):
            key = s.best_key(service)
            if key is None:
                continue
            if best is None or key < best:
                best, tied = key, [index]
            elif key == best:
                tied.append(index)
        if best is None:
            return None, None
        if len(tied) > 1:
            raise TieError(f"service {service} key {best} in slices {tied}")
        return tied[0], best

    def pull(self, worker, credit):
        fields = self.worker_fields(worker)
        service = fields["service"]
        if fields["bad"]:
            self.worker_parity_errors = min(self.worker_parity_errors + 1, 0xFFFF)
            return self.respond(Response(worker, 0, REASON_PARITY, service))
        if self.armed_for(TARGET_WORKER):
            raise AmbiguousCase("a pull writes the worker table while an injection is armed")
        live = min(fields["credit"] + credit, 255)
        code = None
        if not fields["enable"]:
            code = REASON_DISABLED
        elif live == 0:
            code = REASON_NO_CREDIT
        if code is not None:
            self.write_worker(worker, self.with_credit(worker, live))
            return self.respond(Response(worker, 0, code, service))

        missed = False
        while True:
            index, key = self.pick(service)
            if index is None and missed:
                # the credit reserved by the first pick stays out until the repeat ends
                self.write_worker(worker, self.with_credit(worker, live - 1))
                self.refunds.append(worker)
                return self.respond(Response(worker, 0, REASON_NO_REQUEST, service, missed=True))
            if index is None:
                self.write_worker(worker, self.with_credit(worker, live))
                return self.respond(Response(worker, 0, REASON_NO_REQUEST, service))
            if self.armed_for(TARGET_BUCKET, index) or self.armed_for(TARGET_LINK, index):
                raise AmbiguousCase("a dequeue in a slice with an armed injection")
            request = self.slices[index].dequeue(service, key)
            if request is not None:
                self.write_worker(worker, self.with_credit(worker, live - 1))
                return self.respond(Response(worker, 1, index, service, request.priority, request.tag, missed))
            missed = True

    # A missed pull that ends empty returns its credit late, so pulls that
    # follow it closely still see the credit reserved.
    def settle(self):
        for worker in self.refunds:
            credit = self.worker_fields(worker)["credit"]
            self.write_worker(worker, self.with_credit(worker, min(credit + 1, 255)))
        self.refunds = []

    def respond(self, response):
        if response.granted:
            counter = response.priority * SERVICES + response.service
        else:
            counter = 128 + response.code * SERVICES + response.service
        self.counters[counter] = (self.counters[counter] + 1) % (1 << 64)
        return response

    # register port

    def read(self, address):
        if address == 0x0000:
            return IDENTIFICATION
        if address == 0x0001:
            return 1
        if address == 0x0002:
            return self.inject
        if address == 0x0003:
            return self.worker_parity_errors
        if 0x0010 <= address <= 0x001F:
            s = self.slices[(address - 0x10) >> 2]
            register = address & 3
            if register == 0:
                return s.occupancy()
            return min((s.corrected, s.uncorrectable, s.link_errors)[register - 1], 0xFFFF)
        if 0x1000 <= address < 0x1200:
            counter = self.counters[(address - 0x1000) >> 1]
            if address & 1:
                return self.captured_high
            self.captured_high = counter >> 32
            return counter & 0xFFFF_FFFF
        if 0x2000 <= address < 0x2800:
            f = self.worker_fields(address - 0x2000)
            return f["enable"] | f["service"] << 1 | f["user"] << 6 | f["bad"] << 31
        if 0x3000 <= address < 0x3800:
            return self.worker_fields(address - 0x3000)["credit"]
        return 0

    def write(self, address, data):
        if address == 0x0002:
            self.inject = data & 0x8001_FFFF
            if data >> 31:
                self.arm(data)
        elif 0x2000 <= address < 0x2800:
            worker = address - 0x2000
            credit = self.workers[worker] >> 6 & 0xFF
            self.write_worker(worker, worker_entry(data & 1, data >> 1 & 0x1F, credit, data >> 6 & 0xFFFFFF))
        elif 0x3000 <= address < 0x3800:
            worker = address - 0x3000
            f = self.worker_fields(worker)
            self.write_worker(worker, worker_entry(f["enable"], f["service"], data & 0xFF, f["user"]))

    # summary age

    @staticmethod
    def visibility(offset, age=SUMMARY_AGE):
        # a pull transferred offset cycles after a request that met an empty
        # input buffer: 0 must not be granted it, 2 must, 1 either
        if offset <= 0:
            return 0
        if offset >= age:
            return 2
        return 1
