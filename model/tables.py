from collections import deque
from dataclasses import dataclass
from functools import lru_cache

import hash_constants

SRAM_AW = 20
SRAM_WORDS = 1 << SRAM_AW
ADDRESS_MASK = SRAM_WORDS - 1
WORD_MASK = (1 << 36) - 1
LABEL_MASK = (1 << 20) - 1
TABLES = 64

RES_EMPTY = 0
RES_NEXT = 1
RES_TERMINATE = 2
RES_DROP = 3


# RESULT CODES

def result_next(table):
    return RES_NEXT << 14 | table & 0x3F


def result_terminate(port, rewrite_index):
    return RES_TERMINATE << 14 | (port & 7) << 9 | rewrite_index & 0x1FF


def result_drop(counter):
    return RES_DROP << 14 | counter & 0xFFF


def result_kind(result):
    return result >> 14 & 3


# DESCRIPTOR

@dataclass(frozen=True)
class TableDesc:
    base: int
    size: int
    seed: int = 0
    valid: bool = True

    def pack(self):
        """table_desc_t: valid, seed, size, base from the most significant end."""
        return int(self.valid) << 61 | (self.seed & LABEL_MASK) << 41 | (self.size & 0x1FFFFF) << 20 | self.base & ADDRESS_MASK


class TableFull(Exception):
    pass


# SRAM IMAGE

class Sram:
    """Word image of the external SRAM. Unlisted words read as zero."""

    def __init__(self):
        self.words = {}

    def read(self, address):
        return self.words.get(address & ADDRESS_MASK, 0)

    def write(self, address, word):
        address &= ADDRESS_MASK
        if word & WORD_MASK:
            self.words[address] = word & WORD_MASK
        else:
            self.words.pop(address, None)

    def apply(self, writes):
        for address, word in writes:
            self.write(address, word)

    def copy(self):
        other = Sram()
        other.words = dict(self.words)
        return other


# DIRECT TABLE

def direct_address(desc, label):
    return (desc.base + (label >> 1)) & ADDRESS_MASK


def direct_read(sram, desc, label):
    """Result of a label, or None when the label is out of range."""
    if label >= desc.size:
        return None
    word = sram.read(direct_address(desc, label))
    return word >> (18 * (label & 1)) & 0xFFFF


class DirectTable:
    def __init__(self, desc, sram):
        self.desc = desc
        self.sram = sram

    def set(self, label, result):
        """Writes that give label its result. The other slot of the word is kept from the shadow."""
        if label >= self.desc.size:
            raise ValueError(f"label {label:#x} outside a table of {self.desc.size} labels")
        address = direct_address(self.desc, label)
        shift = 18 * (label & 1)
        word = self.sram.read(address) & ~(0x3FFFF << shift) & WORD_MASK
        word |= (result & 0xFFFF) << shift
        self.sram.write(address, word)
        return [(address, word)]

    def insert(self, label, result, max_moves=None):
        return self.set(label, result)

    def delete(self, label):
        return self.set(label, 0)

    def lookup(self, label):
        return direct_read(self.sram, self.desc, label)


# HASHED TABLE

@lru_cache(maxsize=256)
def _seeded_halves(which, seed):
    low = [hash_constants.seeded_stage(which, x, seed) for x in range(1024)]
    high = [hash_constants.seeded_stage(which, x << 10, seed) for x in range(1024)]
    return low, high


def _parity(value):
    return bin(value).count("1") & 1


@lru_cache(maxsize=None)
def _mix_nibbles(which):
    # S-box and MIX folded together, one 16-entry table per nibble
    rows = hash_constants.MIX[which]
    nibbles = []
    for n in range(hash_constants.LABEL_BITS // 4):
        table = []
        for value in range(16):
            substituted = hash_constants.SBOX[value] << 4 * n
            table.append(sum(_parity(substituted & mask) << j for j, mask in enumerate(rows)))
        nibbles.append(table)
    return nibbles


def linear_hash(which, label, seed):
    """Seeded XOR stage alone, the bucket hash before the S-box was added."""
    low, high = _seeded_halves(which, seed)
    return low[label & 0x3FF] ^ high[label >> 10 & 0x3FF]


def bucket_hash(which, label, seed):
    value = linear_hash(which, label, seed)
    mix = _mix_nibbles(which)
    return (mix[0][value & 0xF] ^ mix[1][value >> 4 & 0xF] ^ mix[2][value >> 8 & 0xF]
            ^ mix[3][value >> 12 & 0xF] ^ mix[4][value >> 16 & 0xF])


def bucket_addresses(desc, label, hash_function=bucket_hash):
    mask = desc.size - 1
    first = (desc.base + (hash_function(0, label, desc.seed) & mask)) & ADDRESS_MASK
    second = (desc.base + desc.size + (hash_function(1, label, desc.seed) & mask)) & ADDRESS_MASK
    return first, second


def bucket_word(label, result):
    return (label & LABEL_MASK) << 16 | result & 0xFFFF


def bucket_hit(word, label):
    return result_kind(word & 0xFFFF) != RES_EMPTY and word >> 16 == label


def hashed_read(sram, desc, label, hash_function=bucket_hash):
    """Result of a label, bucket 0 first. RES_EMPTY when neither bucket holds it."""
    for address in bucket_addresses(desc, label, hash_function):
        word = sram.read(address)
        if bucket_hit(word, label):
            return word & 0xFFFF
    return 0


class HashedTable:
    """Host shadow of one two-choice region. Every change is returned as the SRAM writes that make it."""

    def __init__(self, desc, sram, hash_function=bucket_hash):
        if desc.size <= 0 or desc.size & (desc.size - 1):
            raise ValueError("hashed table size must be a power of two")
        self.desc = desc
        self.sram = sram
        self.hash_function = hash_function
        self.entries = {}
        self.last_moves = 0

    def buckets(self, label):
        return bucket_addresses(self.desc, label, self.hash_function)

    def lookup(self, label):
        return hashed_read(self.sram, self.desc, label, self.hash_function)

    def _occupant(self, address):
        word = self.sram.read(address)
        if result_kind(word & 0xFFFF) == RES_EMPTY:
            return None
        return word >> 16

    def _path(self, label, max_moves):
        """Shortest chain of buckets from one of the label's buckets to a free one."""
        parent = {}
        depth = {}
        queue = deque()
        for address in self.buckets(label):
            if address not in parent:
                parent[address] = None
                depth[address] = 0
                queue.append(address)

        while queue:
            address = queue.popleft()
            occupant = self._occupant(address)
            if occupant is None:
                path = [address]
                while parent[path[-1]] is not None:
                    path.append(parent[path[-1]])
                return path[::-1]
            if max_moves is not None and depth[address] >= max_moves:
                continue
            first, second = self.buckets(occupant)
            alternate = second if address == first else first
            if alternate not in parent:
                parent[alternate] = address
                depth[alternate] = depth[address] + 1
                queue.append(alternate)
        return None

    def insert(self, label, result, max_moves=None):
        """SRAM writes of an insertion or update, in the order they must be issued.

        Moves start at the free end of the chain, so each moved entry is copied
        into its alternate bucket before its old bucket is overwritten.
        """
        if result_kind(result) == RES_EMPTY:
            raise ValueError("an empty result cannot be inserted")
        label &= LABEL_MASK
        word = bucket_word(label, result)

        for address in self.buckets(label):
            if self._occupant(address) == label:
                self.sram.write(address, word)
                self.entries[label] = result
                self.last_moves = 0
                return [(address, word)]

        path = self._path(label, max_moves)
        if path is None:
            raise TableFull(f"no free bucket reachable for label {label:#x}")

        writes = []
        for index in range(len(path) - 1, 0, -1):
            moved = self.sram.read(path[index - 1])
            writes.append((path[index], moved))
            self.sram.write(path[index], moved)
        writes.append((path[0], word))
        self.sram.write(path[0], word)
        self.entries[label] = result
        self.last_moves = len(path) - 1
        return writes

    def delete(self, label):
        for address in self.buckets(label):
            if self._occupant(address) == label:
                self.sram.write(address, 0)
                del self.entries[label]
                return [(address, 0)]
        return []

    def load(self):
        return len(self.entries) / (2 * self.desc.size)
