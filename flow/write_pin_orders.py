#!/usr/bin/env python3
from pathlib import Path


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# WEST EDGE, NORTH TO SOUTH
west = ["sp_in_valid", "sp_in_ready"] + bus("sp_in_data", 224)
west += ["sp_out_valid", "sp_out_ready"] + bus("sp_out_data", 224)
west += ["dem_valid", "dem_ready"] + bus("dem_face", 3) + bus("dem_site", 8)

# EAST EDGE, NORTH TO SOUTH, ONE LINK AFTER THE OTHER
east = []
for link in range(8):
    east += [f"tx_valid[{link}]"] + bus("tx_data", 128)[16 * link:16 * link + 16] + [f"tx_credit[{link}]"]
for link in range(8):
    east += [f"rx_valid[{link}]"] + bus("rx_data", 128)[16 * link:16 * link + 16] + [f"rx_credit[{link}]"]

# These two files are hand-off files, given to both neighbours. This script wrote them once;
# from then on they are edited by hand, and only together with the neighbours.
folder = Path(__file__).parent
for name, pins in (("pins_west.txt", west), ("pins_east.txt", east)):
    target = folder / name
    if target.exists():
        raise SystemExit(f"{target} exists: the pin orders are edited by hand now")
    target.write_text("\n".join(pins) + "\n")
