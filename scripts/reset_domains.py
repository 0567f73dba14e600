#!/usr/bin/env python3
# Reset-domain crossing check
import json
import sys
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
RESET_PINS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["AD", "ALOAD"], "$aldffe": ["AD", "ALOAD"],
              "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"]}
DATA_PINS = ["D", "EN", "SRST", "CE"]
MEMORY_WRITE_PINS = ["WR_ADDR", "WR_DATA", "WR_EN"]
GATE_CELLS = {"sky130_fd_sc_hd__sdlclkp_4": ("GCLK", "CLK")}
# SRAM macros whose content must survive a reset (Interface specification, Ports: the CLUTs are not reset and keep
# what was last written), with their write pins: the enables, and the address, mask and data that they write
KEPT_MEMORIES = ["u_clut0.u_ram.u_macro", "u_clut1.u_ram.u_macro"]
MEMORY_ENABLE_PINS = ["csb0", "web0"]
MEMORY_VALUE_PINS = ["addr0", "wmask0", "din0"]


def fail(message):
    print(f"reset_domains: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: reset_domains.py NETLIST.json TOP")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    top = design.get("modules", {}).get(sys.argv[2])
    if top is None:
        fail(f"no module {sys.argv[2]} in {sys.argv[1]}")

    # name every bit
    bit_name = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    # find the driver of every bit
    driver = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    cells = top["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, pin)

    # sort the registers
    flops = {}
    memories = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in FLOPS:
            flops[name] = cell
        elif kind.startswith("$mem"):
            memories[name] = cell
        elif kind.startswith("$") and kind[1:] in ("dlatch", "adlatch", "sr", "dlatchsr", "ff", "fsm"):
            fail(f"cell {name} of type {kind} is not handled")
    if not flops:
        fail("no flip-flop found to check")

    # trace a clock through gates to its port
    def clock_root(bit):
        seen = 0
        while seen < 16:
            seen += 1
            source = driver.get(bit)
            if source is None:
                return f"undriven {bit_name.get(bit, bit)}"
            if source[0] == "port":
                return source[1]
            cell = cells[source[1]]
            if cell["type"] in GATE_CELLS and source[2] == GATE_CELLS[cell["type"]][0]:
                bit = cell["connections"][GATE_CELLS[cell["type"]][1]][0]
                continue
            if cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][0]
                continue
            return f"{source[1]}.{source[2]}"
        fail(f"clock loop at {bit_name.get(bit, bit)}")

    # reset ports that change the enable of a clock gate on a clock's path at once
    # A gate whose enable falls in mid-cycle can cut a clock pulse short.
    def clock_gate_resets(bit):
        found = set()
        seen = 0
        while seen < 16:
            seen += 1
            source = driver.get(bit)
            if source is None or source[0] == "port":
                return found
            cell = cells[source[1]]
            if cell["type"] in GATE_CELLS and source[2] == GATE_CELLS[cell["type"]][0]:
                for enable_bit in cell["connections"].get("GATE", []):
                    found |= reset_roots(enable_bit)
                bit = cell["connections"][GATE_CELLS[cell["type"]][1]][0]
                continue
            if cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][0]
                continue
            return found
        fail(f"clock loop at {bit_name.get(bit, bit)}")

    # reset ports whose fall changes a bit at once
    roots_cache = {}

    def reset_roots(bit, depth=0):
        if not isinstance(bit, int):
            return frozenset()
        if bit in roots_cache:
            return roots_cache[bit]
        if depth > 2000:
            fail("reset cone too deep")
        roots_cache[bit] = frozenset()
        source = driver.get(bit)
        if source is None:
            result = frozenset()
        elif source[0] == "port":
            result = frozenset([source[1]])
        else:
            cell = cells[source[1]]
            if cell["type"] in FLOPS:
                result = frozenset()
                for pin in RESET_PINS.get(cell["type"], []):
                    for reset_bit in cell["connections"][pin]:
                        result |= reset_roots(reset_bit, depth + 1)
            elif cell["type"].startswith("$mem") or not cell["type"].startswith("$"):
                result = frozenset()
            else:
                result = frozenset()
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for input_bit in bits:
                            result |= reset_roots(input_bit, depth + 1)
        roots_cache[bit] = result
        return result

    def flop_reset(cell):
        roots = frozenset()
        for pin in RESET_PINS.get(cell["type"], []):
            for bit in cell["connections"][pin]:
                roots |= reset_roots(bit)
        return roots

    # registers in the combinational cone of some bits
    def cone_sources(bits, through_memories=False):
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is None or source[0] == "port":
                continue
            cell = cells[source[1]]
            if cell["type"] in FLOPS:
                found.add(source[1])
            elif cell["type"].startswith("$mem") and through_memories:
                # an inferred memory's words are registers without a reset; an asynchronous read also passes
                # its address on
                if cell["type"] in ("$memrd", "$memrd_v2"):
                    clock_parameter, address_pin = "CLK_ENABLE", "ADDR"
                elif cell["type"] in ("$mem", "$mem_v2"):
                    clock_parameter, address_pin = "RD_CLK_ENABLE", "RD_ADDR"
                else:
                    fail(f"memory cell {source[1]} of type {cell['type']} is not handled")
                clocked = str(cell["parameters"].get(clock_parameter, "1"))
                if set(clocked) - {"0"}:
                    fail(f"memory read {source[1]} is clocked, which this check does not trace")
                stack.extend(b for b in cell["connections"].get(address_pin, []) if isinstance(b, int))
            elif cell["type"].startswith("$mem") or not cell["type"].startswith("$"):
                continue
            else:
                for pin, input_bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        stack.extend(b for b in input_bits if isinstance(b, int))
        return found

    # name a register cell by its output, without the bit index of a wider register
    def register_name(name):
        q_bits = cells[name]["connections"]["Q"]
        text = bit_name.get(q_bits[0], name)
        if len(q_bits) > 1 and text.endswith("]"):
            text = text[:text.rfind("[")]
        return text

    # judge every register with a reset against the registers that feed it on its clock
    flop_clock = {name: clock_root(cell["connections"]["CLK"][0]) for name, cell in flops.items()}
    flop_roots = {name: flop_reset(cell) for name, cell in flops.items()}
    checked = 0
    unreset = 0
    crossings = defaultdict(lambda: defaultdict(set))
    for name, cell in sorted(flops.items()):
        if not flop_roots[name]:
            unreset += len(cell["connections"]["Q"])
            continue
        data_bits = []
        for pin in DATA_PINS:
            data_bits.extend(cell["connections"].get(pin, []))
        checked += len(cell["connections"]["Q"])
        for source in cone_sources(data_bits):
            if flop_clock[source] != flop_clock[name]:
                continue
            extra = flop_roots[source] - flop_roots[name]
            if extra:
                key = (flop_clock[name], ",".join(sorted(flop_roots[name])), ",".join(sorted(extra)))
                crossings[key][name].add(source)

    # unreset registers and memories fed from registers that a reset clears at once
    print(f"reset_domains: {len(flops)} register cells, {checked} bits with a reset checked, "
          f"{unreset} bits without a reset and {len(memories)} inferred memories not judged")
    if checked == 0:
        fail("no register with a reset to check")

    # write pins of the SRAM macros that keep their content through a reset
    # A reset may change such a pin only at an edge of the macro's clock: no register in the pin's cone may be
    # cleared without an edge. The address, mask and data registers must moreover take their inputs from no
    # register that a reset clears without an edge, so that they hold a whole value after the edge at which a reset
    # falls; the enable is one bit, and either writes that whole value or nothing.
    reset_ports = frozenset().union(*flop_roots.values())
    memory_faults = []
    for memory in KEPT_MEMORIES:
        cell = cells.get(memory)
        if cell is None:
            fail(f"no SRAM macro {memory} to judge")
        connections = cell["connections"]
        for pin in MEMORY_ENABLE_PINS + MEMORY_VALUE_PINS:
            if pin not in connections:
                fail(f"SRAM macro {memory} has no pin {pin}")
            bits = [bit for bit in connections[pin] if isinstance(bit, int)]
            ports = set()
            for bit in bits:
                ports |= reset_roots(bit) & reset_ports
            sources = cone_sources(bits, through_memories=True)
            for source in sorted(sources):
                gates = clock_gate_resets(cells[source]["connections"]["CLK"][0])
                if gates:
                    memory_faults.append(f"{memory}.{pin} <- {register_name(source)}, clocked through a gate whose "
                                         f"enable {','.join(sorted(gates))} clears without an edge")
                if flop_roots[source]:
                    memory_faults.append(f"{memory}.{pin} <- {register_name(source)}, "
                                         f"cleared by {','.join(sorted(flop_roots[source]))} without an edge")
            if ports and not any(flop_roots[source] for source in sources):
                memory_faults.append(f"{memory}.{pin} <- reset port {','.join(sorted(ports))} without a register")
            if pin in MEMORY_VALUE_PINS:
                for source in sorted(sources):
                    source_cell = cells[source]
                    inputs = []
                    for data_pin in DATA_PINS:
                        inputs.extend(source_cell["connections"].get(data_pin, []))
                    for feeder in sorted(cone_sources(inputs, through_memories=True)):
                        if flop_roots[feeder]:
                            memory_faults.append(
                                f"{memory}.{pin} <- {register_name(source)} <- {register_name(feeder)}, cleared by "
                                f"{','.join(sorted(flop_roots[feeder]))} without an edge")
    print(f"reset_domains: {len(KEPT_MEMORIES)} SRAM macros that keep their content judged at their write pins; "
          f"the line buffers' macros are not judged, since their content is not kept through a core reset")
    for fault in memory_faults[:40]:
        print(f"  {fault}")
    if len(memory_faults) > 40:
        print(f"  and {len(memory_faults) - 40} more")

    total = 0
    for (clock, own, extra), destinations in sorted(crossings.items()):
        bits = sum(len(cells[d]["connections"]["Q"]) for d in destinations)
        total += bits
        print(f"reset_domains: clock {clock}, reset by {own}: {bits} register bits take data that {extra} "
              f"clears without an edge of {clock}")
        for destination in sorted(destinations):
            sources = sorted(bit_name.get(cells[s]["connections"]["Q"][0], s) for s in destinations[destination])
            width = len(cells[destination]["connections"]["Q"])
            print(f"  {bit_name.get(cells[destination]['connections']['Q'][0], destination)} ({width} bits) <- "
                  + ", ".join(sources[:6]) + (f" and {len(sources) - 6} more" if len(sources) > 6 else ""))
    if memory_faults:
        print(f"reset_domains: FAIL: {len(memory_faults)} SRAM write-pin sources change without an edge of the "
              f"macro's clock")
    if total:
        print(f"reset_domains: FAIL: {total} register bits in {sum(len(d) for d in crossings.values())} registers "
              f"cross reset domains without a synchronous assertion")
    if memory_faults or total:
        sys.exit(1)
    print("reset_domains: PASS: no register takes data that another reset clears asynchronously, and no kept "
          "SRAM's write pin changes without an edge of its clock")


if __name__ == "__main__":
    main()
