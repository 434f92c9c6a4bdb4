#!/usr/bin/env python3
import argparse
import pathlib
import sys

PHYS = 4
POSITIONS = 20
SLOTS = PHYS * POSITIONS
CLIENTS = 16
GENERATOR = "model/flexe_ref.py"


def slot(phy, position):
    return 4 * position + phy


# OVERHEAD

def crc16(payloads):
    crc = 0xFFFF
    for word in payloads:
        for bit in range(63, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def overhead_payloads(c, omf, cr, ca, phy):
    block0 = 0x4B | (c << 8) | (omf << 9) | (cr << 10) | (ca << 11) | (0x5 << 32)
    block1 = phy & 3
    return block0, block1, crc16([block0, block1])


# WIRE LAYOUT
# One period of a PHY's transmit stream is two overhead intervals, starting with
# the overhead block of a frame in lane 0. Entries are None for overhead, else
# the calendar position.

def wire_period(spacing):
    wire = []
    for _ in range(2):
        wire.append(None)
        wire.extend(index % POSITIONS for index in range(POSITIONS * spacing))
    return wire


# CLIENT-BUS ORDER

def tx_request_order(calendar, spacing):
    """(first of its wire pair, client) for every request of one period."""
    wire = wire_period(spacing)
    order = []
    for pair in range(len(wire) // 2):
        group = []
        for lane in range(2):
            position = wire[2 * pair + lane]
            if position is None:
                continue
            for phy in range(PHYS):
                valid, client = calendar[slot(phy, position)]
                if valid:
                    group.append(client)
        order.extend((index == 0, client) for index, client in enumerate(group))
    return order


def rx_client_order(calendar):
    """Clients on cl_rx for one calendar round after deskew."""
    order = []
    for position in range(0, POSITIONS, 2):
        for lane in range(2):
            for phy in range(PHYS):
                valid, client = calendar[slot(phy, position + lane)]
                if valid:
                    order.append(client)
    return order


# CALENDARS
# An entry is (valid, client); an invalid entry keeps a client field so that
# page read-back can tell pages apart.

def stride_fill(counts, slots, stride, offset, filler=0):
    calendar = [(0, filler)] * SLOTS
    order = [slots[(stride * index + offset) % len(slots)] for index in range(len(slots))]
    assert len(set(order)) == len(slots)
    taken = 0
    for client, count in enumerate(counts):
        if client is None:
            continue
        for _ in range(count):
            calendar[order[taken]] = (1, client)
            taken += 1
    return calendar


def by_phy(rows):
    calendar = [(0, 0)] * SLOTS
    for phy, clients in rows.items():
        for position, client in enumerate(clients):
            if client is not None:
                calendar[slot(phy, position)] = (1, client)
    return calendar


MIX = [10, 8, 8, 6, 6, 5, 5, 5, 5, 4, 4, 4, 4, 3, 2, 1]
ALL_SLOTS = list(range(SLOTS))
SLOTS_200G = [s for s in ALL_SLOTS if s % PHYS < 2]


def swap_calendar(first_counts):
    phy0_counts, phy1_counts = first_counts
    phy0 = [4] * phy0_counts[0] + [5] * phy0_counts[1] + [6] * 5 + [7] * 5
    phy1 = [1] * phy1_counts[0] + [2] * phy1_counts[1] + [3] * 8
    phy2 = [8 + position % 4 for position in range(POSITIONS)]
    phy3 = [12 + position % 4 for position in range(POSITIONS)]
    return by_phy({0: phy0, 1: phy1, 2: phy2, 3: phy3})


def phase_calendar():
    other = [s for s in ALL_SLOTS if s % PHYS != 1]
    counts = [4] * CLIENTS
    counts[5] = 0
    calendar = stride_fill(counts, other, 7, 1)
    for position in range(POSITIONS):
        calendar[slot(1, position)] = (1, 5)
    return calendar


def lanes_calendar():
    """16 clients x 5 slots, neighbours differ except client 0 on PHY 0 positions 1 and 2."""
    grid = {phy: [None] * POSITIONS for phy in range(PHYS)}
    grid[0][1] = 0
    grid[0][2] = 0
    grid[0][3] = 1
    for position in range(10):
        grid[2][position] = 2 + position % 2
    left = [5] * CLIENTS
    for phy in range(PHYS):
        for client in grid[phy]:
            if client is not None:
                left[client] -= 1
    turn = 0
    for phy in range(PHYS):
        for position in range(POSITIONS):
            if grid[phy][position] is not None:
                continue
            neighbours = {grid[phy][position - 1] if position else None,
                          grid[phy][position + 1] if position + 1 < POSITIONS else None}
            for step in range(CLIENTS):
                client = (turn + step) % CLIENTS
                if left[client] and client not in neighbours:
                    break
            else:
                raise ValueError("lanes calendar cannot be filled")
            grid[phy][position] = client
            left[client] -= 1
            turn = client + 1
    return by_phy(grid)


def rotate_positions(calendar):
    rotated = [None] * SLOTS
    for phy in range(PHYS):
        for position in range(POSITIONS):
            rotated[slot(phy, (position + 1) % POSITIONS)] = calendar[slot(phy, position)]
    return rotated


def with_filler(calendar, filler):
    return [(valid, client if valid else filler) for valid, client in calendar]


def build_calendars():
    cal = {}
    cal["c16mix"] = stride_fill(MIX, ALL_SLOTS, 7, 3)
    cal["c16mix_b"] = stride_fill(MIX[::-1], ALL_SLOTS, 11, 5)
    cal["swap_x"] = swap_calendar(((7, 3), (4, 8)))
    cal["swap_y"] = swap_calendar(((3, 7), (8, 4)))
    cal["phase"] = phase_calendar()
    cal["c200a"] = stride_fill([5] * 8, SLOTS_200G, 7, 2)
    cal["c200b"] = stride_fill([4] * 10, SLOTS_200G, 11, 0)
    cal["c200phy2"] = list(cal["c200b"])
    cal["c200phy2"][slot(2, 0)] = (1, 10)
    pg_x = stride_fill([5] * 8 + [4] * 8, ALL_SLOTS, 7, 0)
    pg_y = stride_fill([4] * 8 + [5] * 8, ALL_SLOTS, 13, 4)
    pg_x2 = list(pg_x)
    changed = next(s for s in ALL_SLOTS if pg_x[s] == (1, 3))
    pg_x2[changed] = (1, 12)
    filled = next(s for s in ALL_SLOTS if not pg_x[s][0])
    pg_x2[filled] = (1, 9)
    for name, calendar, rx_filler, tx_filler in (("pg_x", pg_x, 0x3, 0xC),
                                                 ("pg_y", pg_y, 0x5, 0xA),
                                                 ("pg_x2", pg_x2, 0x3, 0xC)):
        cal[name + "_rx"] = with_filler(calendar, rx_filler)
        cal[name + "_tx"] = with_filler(calendar, tx_filler)
    cal["lanes_a"] = lanes_calendar()
    cal["lanes_b"] = rotate_positions(cal["lanes_a"])
    return cal


# Sequence files wanted for each calendar: the spacings of the runs that use it.
TX_SPACINGS = {
    "c16mix": (1, 2, 4, 10),
    "c16mix_b": (1, 2, 4),
    "swap_x": (1,),
    "swap_y": (1,),
    "phase": (1,),
    "c200a": (1, 4, 10),
    "c200b": (1,),
    "pg_x_tx": (2,),
    "pg_y_tx": (2,),
    "pg_x2_tx": (2,),
    "lanes_a": (1,),
    "lanes_b": (1,),
}


# FILES

def write_hex(path, title, words, digits):
    lines = [f"// {title}; generated by {GENERATOR}"]
    lines.extend(f"{word:0{digits}x}" for word in words)
    path.write_text("\n".join(lines) + "\n")


def check_calendar(name, calendar):
    assert len(calendar) == SLOTS, name
    for valid, client in calendar:
        assert valid in (0, 1) and 0 <= client < CLIENTS, name


def main():
    parser = argparse.ArgumentParser(description="write the bench's expected sequences")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    calendars = build_calendars()
    for name, calendar in calendars.items():
        check_calendar(name, calendar)
        words = [(valid << 8) | client for valid, client in calendar]
        write_hex(args.out / f"cal_{name}.hex", f"calendar {name}, slot 0 first, bit 8 valid, bits 3:0 client", words, 3)

    for name in TX_SPACINGS:
        base = name[:-3] if name.endswith("_tx") else name
        order = rx_client_order(calendars[name])
        write_hex(args.out / f"seq_{base}_rx.hex",
                  f"receive client order of calendar {base} for one round, word 0 = length",
                  [len(order)] + order, 4)

    for name, spacings in TX_SPACINGS.items():
        base = name[:-3] if name.endswith("_tx") else name
        for spacing in spacings:
            order = tx_request_order(calendars[name], spacing)
            words = [len(order)] + [(first << 4) | client for first, client in order]
            write_hex(args.out / f"seq_{base}_r{spacing}_tx.hex",
                      f"transmit request order of calendar {base} at OH_SPACING {spacing} for two overhead "
                      f"intervals from a frame start, word 0 = length, bit 4 = first request of a wire pair",
                      words, 4)

    vectors = []
    for c, omf, cr, ca, phy in ((0, 0, 0, 0, 0), (1, 0, 0, 0, 1), (0, 1, 0, 0, 2), (0, 0, 1, 0, 3),
                                (0, 0, 0, 1, 0), (1, 1, 1, 1, 3), (1, 0, 1, 0, 2), (0, 1, 1, 1, 1)):
        vectors.extend(overhead_payloads(c, omf, cr, ca, phy))
    write_hex(args.out / "oh_vectors.hex",
              "overhead vectors: block 0 payload, block 1 payload, CRC-16, for eight field settings",
              [len(vectors) // 3] + vectors, 16)
    return 0


if __name__ == "__main__":
    sys.exit(main())
