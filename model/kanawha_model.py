# Kanawha-AGG reference model

from dataclasses import dataclass, field

PORTS = 4
SLICES = 4
SLOTS = 512
LANES = 16

OP_UPDATE = 0x01
OP_PULL = 0x02
OP_CLEAR = 0x03

SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)

DEFAULT_BOUND = 15
DEFAULT_SCALE = 0x3F80
DEFAULT_EXPONENT = 16

# Ring register addresses
REG_BOUND = 0x00
REG_STATUS = 0x01
REG_FREEZE = 0x02
REG_SCALE = 0x10
REG_EXPONENT = 0x20
REG_STALE_COUNT = 0x30
REG_NAN_COUNT = 0x31
REG_TOP_STATUS = 0x00
REG_OPCODE_ERRORS = 0x10
REG_ADDRESS_ERRORS = 0x14
REG_SCRATCH = 0x20

# Top timing, in core cycles after the accepting edge
GRANT_DELAY = 2
RESPONSE_DELAY = 14
PULL_CREDITS = 16
CREDIT_LOOP = 16
QUEUE_LIMIT = 62


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def saturate32(value):
    return max(SUM_MIN, min(SUM_MAX, value))


# BF16 operands
def bf16_class(bits):
    exponent = (bits >> 7) & 0xFF
    mantissa = bits & 0x7F
    if exponent == 0xFF:
        return "nan" if mantissa else "inf"
    if exponent == 0:
        return "zero"
    return "finite"


def bf16_sign(bits):
    return (bits >> 15) & 1


def convert_product(element, factor, exponent):
    """Return the fixed-point value of element x factor x 2^exponent, or None for NaN."""
    classes = (bf16_class(element), bf16_class(factor))
    sign = bf16_sign(element) ^ bf16_sign(factor)

    if "nan" in classes:
        return None
    if "inf" in classes:
        if "zero" in classes:
            return None
        return SUM_MIN if sign else SUM_MAX
    if "zero" in classes:
        return 0

    # Exact product, then round half away from zero
    mantissa = (0x80 | (element & 0x7F)) * (0x80 | (factor & 0x7F))
    shift = ((element >> 7) & 0xFF) + ((factor >> 7) & 0xFF) - 254 - 14 + exponent
    if shift >= 0:
        magnitude = mantissa << shift
    else:
        magnitude = (mantissa + (1 << (-shift - 1))) >> -shift
    return saturate32(-magnitude if sign else magnitude)


@dataclass
class LaneResult:
    version: int
    sum: int
    outcome: str


def update_lane(version, total, iteration, element, bound, scales, exponent):
    lag = signed8(version - iteration)
    if lag > bound:
        return LaneResult(version, total, "stale")

    # Raise the version before the product is known
    new_version = iteration if lag < 0 else version
    staleness = max(lag, 0)
    converted = convert_product(element, scales[staleness], exponent)
    if converted is None:
        return LaneResult(new_version, total, "nan")
    return LaneResult(new_version, saturate32(total + converted), "added")


@dataclass
class Request:
    opcode: int
    address: int
    worker: int = 0
    iteration: int = 0
    elements: list = field(default_factory=lambda: [0] * LANES)

    def encode(self):
        word = 0
        for lane, element in enumerate(self.elements):
            word |= (element & 0xFFFF) << (16 * lane)
        word |= (self.iteration & 0xFF) << 256
        word |= (self.worker & 0xFFFF) << 264
        word |= (self.address & 0xFFFFFFFF) << 280
        word |= (self.opcode & 0xFF) << 312
        return word

    @classmethod
    def decode(cls, word):
        elements = [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]
        return cls(opcode=(word >> 312) & 0xFF,
                   address=(word >> 280) & 0xFFFFFFFF,
                   worker=(word >> 264) & 0xFFFF,
                   iteration=(word >> 256) & 0xFF,
                   elements=elements)

    @property
    def slice(self):
        return self.address & 0x3

    @property
    def slot(self):
        return (self.address >> 2) & 0x1FF


@dataclass
class Response:
    sums: list
    versions: list
    tag: int

    def encode(self):
        word = 0
        for lane in range(LANES):
            word |= (self.sums[lane] & 0xFFFFFFFF) << (32 * lane)
            word |= (self.versions[lane] & 0xFF) << (512 + 8 * lane)
        word |= (self.tag & 0xFFFF) << 640
        return word

    @classmethod
    def decode(cls, word):
        sums = [signed32(word >> (32 * lane)) for lane in range(LANES)]
        versions = [(word >> (512 + 8 * lane)) & 0xFF for lane in range(LANES)]
        return cls(sums=sums, versions=versions, tag=(word >> 640) & 0xFFFF)


@dataclass
class SliceConfig:
    bound: int = DEFAULT_BOUND
    scales: list = field(default_factory=lambda: [DEFAULT_SCALE] * 16)
    exponents: list = field(default_factory=lambda: [DEFAULT_EXPONENT] * 16)
    freeze: int = 0

    def copy(self):
        return SliceConfig(self.bound, list(self.scales), list(self.exponents), self.freeze)


class Slice:
    def __init__(self):
        self.ring = SliceConfig()
        self.active = SliceConfig()
        self.reset_core()

    def reset_core(self):
        self.sums = [[0] * LANES for _ in range(SLOTS)]
        self.versions = [[0] * LANES for _ in range(SLOTS)]
        self.stale_drops = 0
        self.nan_drops = 0

    def reset_ring(self):
        self.ring = SliceConfig()

    def transfer(self):
        if not self.ring.freeze:
            self.active = self.ring.copy()

    def execute(self, request):
        slot = request.slot
        if request.opcode == OP_CLEAR:
            self.sums[slot] = [0] * LANES
            self.versions[slot] = [request.iteration] * LANES
            return None
        if request.opcode == OP_PULL:
            return Response(list(self.sums[slot]), list(self.versions[slot]), request.worker)

        # Tensor exponent from slot bits [8:5]
        config = self.active
        exponent = config.exponents[slot >> 5]
        for lane in range(LANES):
            result = update_lane(self.versions[slot][lane], self.sums[slot][lane],
                                 request.iteration, request.elements[lane],
                                 config.bound, config.scales, exponent)
            self.versions[slot][lane] = result.version
            self.sums[slot][lane] = result.sum
            if result.outcome == "stale":
                self.stale_drops = (self.stale_drops + 1) & 0xFFFFFFFF
            elif result.outcome == "nan":
                self.nan_drops = (self.nan_drops + 1) & 0xFFFFFFFF
        return None

    def read_register(self, address):
        if address == REG_BOUND:
            return self.ring.bound
        if address == REG_STATUS:
            return 1
        if address == REG_FREEZE:
            return self.ring.freeze
        if REG_SCALE <= address < REG_SCALE + 16:
            return self.ring.scales[address - REG_SCALE]
        if REG_EXPONENT <= address < REG_EXPONENT + 16:
            return self.ring.exponents[address - REG_EXPONENT]
        if address == REG_STALE_COUNT:
            return self.stale_drops
        if address == REG_NAN_COUNT:
            return self.nan_drops
        return 0

    def write_register(self, address, data):
        if address == REG_BOUND:
            self.ring.bound = data & 0xF
        elif address == REG_FREEZE:
            self.ring.freeze = data & 0x1
        elif REG_SCALE <= address < REG_SCALE + 16:
            self.ring.scales[address - REG_SCALE] = data & 0xFFFF
        elif REG_EXPONENT <= address < REG_EXPONENT + 16:
            self.ring.exponents[address - REG_EXPONENT] = data & 0x3F


def ring_frame(data, address, hop, write):
    return (data & 0xFFFFFFFF) | ((address & 0xFF) << 32) | ((hop & 0x7) << 40) | ((write & 1) << 43)


class RequestError(Exception):
    pass


class Engine:
    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.scratch = 0
        self.reset_core()

    def reset_core(self):
        for node in self.slices:
            node.reset_core()
        self.opcode_errors = [0] * PORTS
        self.address_errors = [0] * PORTS
        self.pointers = [0] * SLICES

    def reset_ring(self):
        for node in self.slices:
            node.reset_ring()
        self.scratch = 0

    def transfer(self):
        for node in self.slices:
            node.transfer()

    # Register ring
    def ring(self, frame):
        """Pass one frame through the ring and return the frame that leaves it."""
        data = frame & 0xFFFFFFFF
        address = (frame >> 32) & 0xFF
        hop = (frame >> 40) & 0x7
        write = (frame >> 43) & 1
        served = (frame >> 44) & 1
        for node in range(SLICES + 1):
            if served:
                continue
            if hop:
                hop -= 1
                continue
            if write:
                self._write_node(node, address, data)
            else:
                data = self._read_node(node, address)
            served = 1
        return ring_frame(data, address, hop, write) | (served << 44)

    def _read_node(self, node, address):
        if node:
            return self.slices[node - 1].read_register(address)
        if address == REG_TOP_STATUS:
            return 0x1F
        if REG_OPCODE_ERRORS <= address < REG_OPCODE_ERRORS + PORTS:
            return self.opcode_errors[address - REG_OPCODE_ERRORS]
        if REG_ADDRESS_ERRORS <= address < REG_ADDRESS_ERRORS + PORTS:
            return self.address_errors[address - REG_ADDRESS_ERRORS]
        if address == REG_SCRATCH:
            return self.scratch
        return 0

    def _write_node(self, node, address, data):
        if node:
            self.slices[node - 1].write_register(address, data)
        elif address == REG_SCRATCH:
            self.scratch = data

    # Input stage
    def accept(self, port, request):
        """Check one accepted request; return it if it goes on to a slice."""
        if request.opcode not in (OP_UPDATE, OP_PULL, OP_CLEAR):
            self.opcode_errors[port] = (self.opcode_errors[port] + 1) & 0xFFFFFFFF
            return None
        if request.address >> 11:
            self.address_errors[port] = (self.address_errors[port] + 1) & 0xFFFFFFFF
            return None
        return request

    def execute(self, port, request):
        """Apply one request at once, in program order."""
        if self.accept(port, request) is None:
            return None
        return self.slices[request.slice].execute(request)

    def counters(self):
        return ([node.stale_drops for node in self.slices]
                + [node.nan_drops for node in self.slices]
                + list(self.opcode_errors) + list(self.address_errors))

    # Top timing
    def run(self, schedule, queue_delay=0):
        """Run (port, cycle, request) tuples through the top's queues and arbiters.

        Returns (cycle, port, response) for every pull, in the order they leave.
        queue_delay adds cycles to a request that waited behind its predecessor,
        so that a caller can see whether an outcome depends on queue timing.
        Every response is taken as soon as it is offered, so a pull's credit
        is free again CREDIT_LOOP cycles after its grant.
        """
        pending = [[] for _ in range(PORTS)]
        last_cycle = [None] * PORTS
        for port, cycle, request in schedule:
            if last_cycle[port] is not None and cycle <= last_cycle[port]:
                raise RequestError(f"port {port} presents two requests in cycle {cycle}")
            last_cycle[port] = cycle
            if self.accept(port, request) is not None:
                pending[port].append([cycle + GRANT_DELAY, cycle, request])

        responses = []
        credit_returns = [[] for _ in range(PORTS)]
        cycle = min((entry[0] for queue in pending for entry in queue), default=0)
        while any(pending):
            # Offer the eligible queue heads
            requests = [[] for _ in range(SLICES)]
            for port in range(PORTS):
                if not pending[port]:
                    continue
                ready_cycle, accepted, request = pending[port][0]
                waiting = sum(1 for entry in pending[port] if entry[1] <= cycle)
                if waiting > QUEUE_LIMIT:
                    raise RequestError(f"port {port} queue would close in cycle {cycle}")
                if ready_cycle > cycle:
                    continue
                # Hold back a pull without a credit, and the port's later requests behind it
                credit_returns[port] = [c for c in credit_returns[port] if c > cycle]
                if request.opcode == OP_PULL and len(credit_returns[port]) >= PULL_CREDITS:
                    continue
                requests[request.slice].append(port)

            # Grant one head a slice, round robin from the pointer
            for index in range(SLICES):
                if not requests[index]:
                    continue
                order = [(self.pointers[index] + step) % PORTS for step in range(PORTS)]
                granted = next(port for port in order if port in requests[index])
                self.pointers[index] = (granted + 1) % PORTS
                _, accepted, request = pending[granted].pop(0)
                response = self.slices[index].execute(request)
                if response is not None:
                    responses.append((cycle + RESPONSE_DELAY, granted, response))
                    credit_returns[granted].append(cycle + CREDIT_LOOP)

                # Let the next request of the port follow its predecessor
                if pending[granted] and pending[granted][0][0] <= cycle:
                    pending[granted][0][0] = cycle + 1 + queue_delay
            cycle += 1

        responses.sort(key=lambda item: (item[0], item[1]))
        return responses
