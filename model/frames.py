import struct
import zlib

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
ETH_MPLS = 0x8847

ELI = 7

FRAME_MIN = 64
FRAME_MAX = 1536


def mac_bytes(mac):
    return mac.to_bytes(6, "big")


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def with_fcs(data):
    return bytes(data) + fcs(data)


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def pad(data, length=FRAME_MIN - 4):
    return bytes(data) + bytes(max(0, length - len(data)))


def vlan_tag(vid, pcp=0, dei=0):
    return struct.pack(">HH", ETH_VLAN, pcp << 13 | dei << 12 | vid)


def ethernet_header(dst, src, ethertype, vlan=None):
    """vlan is None or (vid, pcp)."""
    tag = b"" if vlan is None else vlan_tag(vlan[0], vlan[1])
    return mac_bytes(dst) + mac_bytes(src) + tag + struct.pack(">H", ethertype)


def label_entry(label, tc=0, bottom=False, ttl=64):
    return struct.pack(">I", (label & 0xFFFFF) << 12 | (tc & 7) << 9 | int(bottom) << 8 | ttl & 0xFF)


def label_stack(labels, tc=0, ttl=64):
    """labels: label numbers, or (label, tc, ttl) tuples. S is set on the last."""
    out = b""
    for i, item in enumerate(labels):
        if isinstance(item, tuple):
            label, item_tc, item_ttl = item
        else:
            label, item_tc, item_ttl = item, tc, ttl
        out += label_entry(label, item_tc, i == len(labels) - 1, item_ttl)
    return out


def entry_stack(entries, tc=0, ttl=64, bottom=-1):
    """Stack entries with S set only on entry number bottom (-1 for the last, None for none).

    entries: label numbers, or (label, tc, ttl) tuples. An ELI is the label ELI and its EL any value."""
    if bottom is not None and bottom < 0:
        bottom += len(entries)
    out = b""
    for i, item in enumerate(entries):
        label, item_tc, item_ttl = item if isinstance(item, tuple) else (item, tc, ttl)
        out += label_entry(label, item_tc, i == bottom, item_ttl)
    return out


def entropy_pair(value, tc=0, ttl=0):
    """ELI and EL as two entries for entry_stack."""
    return [(ELI, tc, ttl), (value, tc, ttl)]


def parse_label(word):
    value = int.from_bytes(word, "big")
    return value >> 12, value >> 9 & 7, value >> 8 & 1, value & 0xFF


def ipv4_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4(src, dst, payload, ttl=64, protocol=17, ident=0):
    header = struct.pack(">BBHHHBBHII", 0x45, 0, 20 + len(payload), ident, 0,
                         ttl, protocol, 0, src, dst)
    header = header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]
    return header + payload


def ipv6(src, dst, payload, hop_limit=64, next_header=17):
    return (struct.pack(">IHBB", 6 << 28, len(payload), next_header, hop_limit)
            + src.to_bytes(16, "big") + dst.to_bytes(16, "big") + payload)


def filler(length, seed):
    """Deterministic payload bytes."""
    out = bytearray()
    state = (seed * 2654435761 + 1) & 0xFFFFFFFF
    while len(out) < length:
        state = (state * 1103515245 + 12345) & 0xFFFFFFFF
        out.append(state >> 16 & 0xFF)
    return bytes(out)


def ip_packet(version, length, seed):
    """An IPv4 or IPv6 packet of exactly length bytes (at least the header)."""
    if version == 4:
        return ipv4(0x0A000001 + seed % 251, 0x0A010001, filler(length - 20, seed), ident=seed & 0xFFFF)
    return ipv6(0x20010DB8 << 96 | seed, 0x20010DB8 << 96 | 1, filler(length - 40, seed))


def build_frame(dst, src, ethertype, body, vlan=None, length=None):
    """A frame with FCS. length, when given, is the total with FCS and the body is cut or extended."""
    header = ethernet_header(dst, src, ethertype, vlan)
    data = header + body
    if length is not None:
        want = length - 4
        return with_fcs(data[:want] + filler(max(0, want - len(data)), len(data) + want))
    return with_fcs(pad(data))


def mpls_frame(dst, src, labels, length=64, vlan=None, tc=0, ttl=64, ip_version=4, seed=0, bottom=-1):
    """labels are stack entries as entry_stack takes them, with S on entry number bottom."""
    header_length = 14 + (4 if vlan else 0)
    stack = entry_stack(labels, tc, ttl, bottom)
    body_length = max(0, length - 4 - header_length - len(stack))
    packet = ip_packet(ip_version, max(body_length, 20 if ip_version == 4 else 40), seed)
    return build_frame(dst, src, ETH_MPLS, stack + packet, vlan, length)


def ip_frame(dst, src, length=64, vlan=None, ip_version=4, seed=0, ethertype=None):
    header_length = 14 + (4 if vlan else 0)
    if ethertype is None:
        ethertype = ETH_IPV4 if ip_version == 4 else ETH_IPV6
    packet = ip_packet(ip_version, max(length - 4 - header_length, 20 if ip_version == 4 else 40), seed)
    return build_frame(dst, src, ethertype, packet, vlan, length)


def corrupt_fcs(frame):
    return frame[:-1] + bytes([frame[-1] ^ 0x5A])
