#!/usr/bin/env python3
import importlib.util
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# the spare check's own case writer, its DEFs written here
spec = importlib.util.spec_from_file_location("spare_cases", os.path.join(HERE, "..", "spare_cells", "make_cases.py"))
cases = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cases)
cases.HERE = HERE
cases.GENERATOR = "tests/cases/spare_used/make_cases.py"


def moved(nets, pin, net):
    nets = {name: [connection for connection in connections if connection != pin] for name, connections in nets.items()}
    nets.setdefault(net, []).append(pin)
    return nets


def main():
    function = cases.function_cells(30, 20)
    groups = cases.spare_group(0, 10000, 9990) + cases.spare_group(1, 30000, 9990)
    nets = {"n_0": [("f_0000", "Y"), ("f_0001", "A")], "n_1": [("f_0001", "Y"), ("f_0002", "A")]}
    spares = {**cases.spare_nets(0), **cases.spare_nets(1)}

    # group 1's inverter between two function buffers, and group 0's tie-low on a function input
    used = moved({**nets, **spares}, ("spare_01_inverter", "A"), "n_2")
    used["n_2"].insert(0, ("f_0100", "Y"))
    used["spare_01_inverter_y"] = [("spare_01_inverter", "Y"), ("f_0101", "A")]
    used["spare_00_tie_low"].append(("f_0200", "A"))
    cases.write_def("used", function + groups, used)

    # the inverter's input taken, its output left open
    open_output = moved({**nets, **spares}, ("spare_01_inverter", "A"), "n_2")
    open_output["n_2"].insert(0, ("f_0100", "Y"))
    cases.write_def("open_output", function + groups, open_output)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
