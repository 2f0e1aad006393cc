from dataclasses import dataclass

# REGISTER MAP
REG_ID = 0x0000
REG_VERSION = 0x0001
REG_SCRATCH = 0x0002
REG_IRQ_STATUS = 0x0003
REG_IRQ_ENABLE = 0x0004
REG_PHY_CONTROL = 0x0005
REG_MDIO_COMMAND = 0x0006
REG_MDIO_STATUS = 0x0007
REG_SRAM_DONE = 0x0008
REG_RESET_SEEN = 0x0009
REG_FENCE = 0x0010
REG_SRAM_ADDR = 0x0011
REG_SRAM_WDATA = 0x0012
REG_SRAM_STATUS = 0x0013
REG_DESC_INDEX = 0x0020
REG_DESC_BASE = 0x0021
REG_DESC_SIZE = 0x0022
REG_DESC_SEED = 0x0023
REG_DESC_COMMIT = 0x0024
REG_RW_SELECT = 0x0030
REG_RW_DATA0 = 0x0031
REG_RW_COMMIT = 0x0034
REG_IMP_SELECT = 0x0040
REG_IMP_DATA0 = 0x0041
REG_IMP_COMMIT = 0x0046
REG_LOOKUP_STATUS = 0x0050
REG_SRAM_READS = 0x0052
REG_PORT_BASE = 0x0100
PORT_CONFIG = 0
PORT_MAC_LOW = 1
PORT_MAC_HIGH = 2
PORT_MAC_COMMIT = 4
REG_EVENT_BASE = 0x0200
REG_TUNNEL_BASE = 0x4000

ID_VALUE = 0x4D504C53
RELEASE = 2                          # VERSION[15:8]
FULL = 0xFFFFFFFF

# SPI COMMANDS
CMD_WRITE = 0x02
CMD_READ = 0x0B
CMD_WRITE_FIXED = 0x12
CMD_READ_FIXED = 0x1B

PHASES = ("setup", "live", "final")
READ_WORDS_MAX = 64

IRQ_MDIO_DONE = 1 << 3
RESET_SEEN_CORE = 1 << 0
RESET_SEEN_LOOKUP = 1 << 1
RESET_SEEN_BOTH = RESET_SEEN_CORE | RESET_SEEN_LOOKUP
MDIO_BUSY = 1 << 16
MDIO_FRAME_NS = 64 * 440             # 32 preamble and 32 frame bits, MDC at reg_clk / 22


def version_value(hashed):
    return RELEASE << 8 | int(hashed)


def port_register(port, offset):
    return REG_PORT_BASE + 16 * port + offset


def event_register(port, code):
    return REG_EVENT_BASE + 32 * port + int(code)


def tunnel_register(counter, word):
    return REG_TUNNEL_BASE + 4 * counter + word


# HOST PROGRAM

class HostProgram:
    """Register operations of one test case, by phase, as host.txt lists them."""

    def __init__(self):
        self.phases = {name: [] for name in PHASES}
        self.phase = "setup"

    def _add(self, *op):
        self.phases[self.phase].append(op)

    def write(self, address, data):
        self._add("W", address, data & FULL)

    def read(self, address, expect, mask=FULL):
        if not mask & FULL:
            raise ValueError(f"read of {address:#06x} with mask 0 checks nothing")
        self._add("R", address, expect & mask, mask)

    def read_words(self, command, address, checks, keep=None):
        """One read transaction of len(checks) words with command 0x0B or 0x1B. checks holds an (expect, mask)
        pair per word, and keep names the words for a later max_check."""
        if command not in (CMD_READ, CMD_READ_FIXED) or not 1 <= len(checks) <= READ_WORDS_MAX:
            raise ValueError(f"bad read of {len(checks)} words with command {command:#04x}")
        self._add("READ", command, address, [(expect & mask & FULL, mask & FULL) for expect, mask in checks], keep)

    def max_check(self, keep, expect, mask):
        """The largest of the words kept under keep, each under mask, must equal expect."""
        if not any(op[0] == "READ" and op[4] == keep for ops in self.phases.values() for op in ops):
            raise ValueError(f"no read keeps its words as {keep}")
        if not mask & FULL:
            raise ValueError(f"max check of {keep} with mask 0 checks nothing")
        self._add("MAX", keep, expect & mask, mask)

    def at_ns(self, ns):
        """The next operation starts this long after traffic start."""
        if self.phase == "setup":
            raise ValueError("AT_NS has no traffic start to count from in setup")
        self._add("AT_NS", int(ns))

    def range(self, addresses, low, high):
        """Read every address and check that the sum of the words lies in [low, high]."""
        if not 0 <= low <= high <= FULL:
            raise ValueError(f"bad range {low}..{high}")
        self._add("RANGE", low, high, list(addresses))

    def comment(self, text):
        self._add("#", text)

    def wait_ns(self, ns):
        self._add("WAIT_NS", int(ns))

    def fence(self):
        self._add("FENCE")

    def reset(self, domain, length_ns, first=(), later=()):
        """Reset one domain alone for length_ns, without waiting. The transfers named in first must be taken
        in the first ready cycle after the reset, those in later at some later cycle."""
        self._add("RESET", domain, int(length_ns), [("first", name) for name in first] + [("later", name) for name in later])

    def wait_reset(self, domain):
        """Wait until the domain next leaves reset, so that the next operation starts in its first cycle."""
        self._add("WAIT_RESET", domain)

    def mdio(self, side, phy, register, read=False, data=0):
        self.write(REG_MDIO_COMMAND, side << 27 | int(read) << 26 | phy << 21 | register << 16 | data & 0xFFFF)

    def sram_writes(self, writes):
        """Word writes in their order, with runs of consecutive addresses sent as one burst."""
        run = []
        for address, word in writes:
            if run and address != run[0][0] + len(run):
                self._add("SRAM_BURST", run[0][0], [w for _, w in run])
                run = []
            run.append((address, word))
        if run:
            self._add("SRAM_BURST", run[0][0], [w for _, w in run])

    def sram_words(self):
        """Words queued. Outside a burst every second REG_SRAM_WDATA write after an address load queues one."""
        words = halves = 0
        for ops in self.phases.values():
            for op in ops:
                if op[0] == "SRAM_BURST":
                    words += len(op[2])
                    halves = 0
                elif op[0] == "W" and op[1] == REG_SRAM_ADDR:
                    halves = 0
                elif op[0] == "W" and op[1] == REG_SRAM_WDATA:
                    halves += 1
                    words += halves % 2 == 0
        return words

    # ENTRIES

    def port_config(self, port, config):
        self.write(port_register(port, PORT_CONFIG),
                   int(config.enable) | config.role << 1 | (config.top_table & 0x3F) << 8)
        self.write(port_register(port, PORT_MAC_LOW), config.mac & FULL)
        self.write(port_register(port, PORT_MAC_HIGH), config.mac >> 32 & 0xFFFF)
        self.write(port_register(port, PORT_MAC_COMMIT), 0)

    def descriptor(self, index, desc):
        self.write(REG_DESC_INDEX, index)
        self.write(REG_DESC_BASE, desc.base)
        self.write(REG_DESC_SIZE, desc.size)
        self.write(REG_DESC_SEED, int(desc.valid) << 31 | desc.seed)
        self.write(REG_DESC_COMMIT, 1)

    def rewrite(self, port, index, entry):
        value = entry.pack()
        self.write(REG_RW_SELECT, port << 9 | index)
        for k in range(3):
            self.write(REG_RW_DATA0 + k, value >> (32 * k) & FULL)
        self.write(REG_RW_COMMIT, 1)

    def imposition(self, port, index, entry):
        value = entry.pack()
        self.write(REG_IMP_SELECT, port << 7 | index)
        for k in range(5):
            self.write(REG_IMP_DATA0 + k, value >> (32 * k) & FULL)
        self.write(REG_IMP_COMMIT, 1)

    # OUTPUT

    def lines(self):
        out = []
        for name in PHASES:
            out.append(f"PHASE {name}")
            for op in self.phases[name]:
                kind = op[0]
                if kind == "W":
                    out.append(f"W {op[1]:04x} {op[2]:08x}")
                elif kind == "R":
                    out.append(f"R {op[1]:04x} {op[2]:08x} {op[3]:08x}")
                elif kind == "RANGE":
                    out.append(f"RANGE {op[1]:08x} {op[2]:08x} " + " ".join(f"{a:04x}" for a in op[3]))
                elif kind == "#":
                    out.append(f"# {op[1]}")
                elif kind == "READ":
                    out.append(f"READ {op[1]:02x} {op[2]:04x} {len(op[3]):x} "
                               + " ".join(f"{expect:08x} {mask:08x}" for expect, mask in op[3])
                               + (f" keep={op[4]}" if op[4] else ""))
                elif kind == "MAX":
                    out.append(f"MAX {op[1]} {op[2]:08x} {op[3]:08x}")
                elif kind == "AT_NS":
                    out.append(f"AT_NS {op[1]}")
                elif kind == "WAIT_NS":
                    out.append(f"WAIT_NS {op[1]}")
                elif kind == "FENCE":
                    out.append("FENCE")
                elif kind == "RESET":
                    out.append(f"RESET {op[1]} {op[2]}" + "".join(f" {when}={name}" for when, name in op[3]))
                elif kind == "WAIT_RESET":
                    out.append(f"WAIT_RESET {op[1]}")
                else:
                    out.append(f"SRAM_BURST {op[1]:05x} {len(op[2]):x}")
                    out += [f"{word:09x}" for word in op[2]]
        return out


# SPI TRANSACTIONS

SCK_MIN_NS = 100

@dataclass
class Transaction:
    mosi: bytes
    reads: int = 0          # data words returned on MISO after the dummy byte
    poll_mask: int = 0      # repeat until (word & poll_mask) == 0

    @property
    def sck_cycles(self):
        return 8 * len(self.mosi)


def spi_write(address, words, fixed=False):
    header = bytes([CMD_WRITE_FIXED if fixed else CMD_WRITE, address >> 8 & 0xFF, address & 0xFF])
    return header + b"".join((w & FULL).to_bytes(4, "big") for w in words)


def spi_read(address, count, fixed=False):
    header = bytes([CMD_READ_FIXED if fixed else CMD_READ, address >> 8 & 0xFF, address & 0xFF, 0])
    return header + bytes(4 * count)


def spi_read_words(miso, count):
    """Data words of a read from the bytes seen on MISO, the command bytes included."""
    return [int.from_bytes(miso[4 + 4 * k:8 + 4 * k], "big") for k in range(count)]


def spi_sram_words(address, words):
    """Address load and one burst at REG_SRAM_WDATA, two register words per SRAM word."""
    data = []
    for word in words:
        data += [word >> 32 & 0xF, word & FULL]
    return [Transaction(spi_write(REG_SRAM_ADDR, [address])),
            Transaction(spi_write(REG_SRAM_WDATA, data, fixed=True))]


def transactions(ops, merge=True):
    """SPI transactions of one phase. Writes to consecutive addresses share a transaction when merge is set."""
    out = []
    pending = []

    def flush():
        if pending:
            out.append(Transaction(spi_write(pending[0][0], [d for _, d in pending])))
            pending.clear()

    for op in ops:
        kind = op[0]
        if kind == "W":
            if pending and not (merge and op[1] == pending[0][0] + len(pending)):
                flush()
            pending.append((op[1], op[2]))
            continue
        flush()
        if kind == "R":
            out.append(Transaction(spi_read(op[1], 1), reads=1))
        elif kind == "READ":
            out.append(Transaction(spi_read(op[2], len(op[3]), fixed=op[1] == CMD_READ_FIXED), reads=len(op[3])))
        elif kind == "RANGE":
            out += [Transaction(spi_read(address, 1), reads=1) for address in op[3]]
        elif kind == "FENCE":
            out.append(Transaction(spi_write(REG_FENCE, [1])))
            out.append(Transaction(spi_read(REG_FENCE, 1), reads=1, poll_mask=1))
        elif kind == "SRAM_BURST":
            out += spi_sram_words(op[1], op[2])
    flush()
    return out


def _timed(ops, per_transaction_ns, late=None):
    """Time of a run of operations from its start, with AT_NS counted from that start. late is called with
    an AT_NS instant that the run has already passed."""
    elapsed = 0
    run = []
    for op in list(ops) + [None]:
        if op is not None and op[0] != "AT_NS":
            run.append(op)
            continue
        elapsed += sum(o[1] for o in run if o[0] == "WAIT_NS")
        elapsed += sum(per_transaction_ns + SCK_MIN_NS * t.sck_cycles for t in transactions(run))
        if op is not None:
            if late and elapsed > op[1]:
                late(op[1], elapsed)
            elapsed = max(elapsed, op[1])
        run = []
    return elapsed


def _refuse_late(at_ns, elapsed_ns):
    raise ValueError(f"AT_NS {at_ns} comes {elapsed_ns - at_ns} ns after the operations before it end")


def testbench_ns(ops):
    """Time the top-level testbench's SPI master takes for a run of operations: 10 MHz SCK, 50 ns from CS# low
    to the first bit and 250 ns after the last. A FENCE is counted as one poll, and WAIT_RESET as no time.
    An AT_NS line that the testbench would reach late is refused, because it fails the case."""
    return _timed(ops, 300, _refuse_late)


def shortest_ns(ops):
    """Least time a run of host operations can take, with SCK at 10 MHz and no time between transactions."""
    return _timed(ops, 0)
