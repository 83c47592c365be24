#!/usr/bin/env python3
"""Write the classifier smoke-test inputs: weight loads, patches and expected scores."""

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
MODEL_NETWORK = ROOT / "model" / "balasore_model" / "network.py"
NETWORK_CASES = ROOT / "tests" / "cases" / "network"

sys.path.insert(0, str(HERE))
import reference_network  # noqa: E402

ADDRESS_SHIFT = 0x0010
ADDRESS_BIAS = 0x0100
ADDRESS_WEIGHT = 0x1000
BIAS_BASE = {"conv1": 0, "conv2": 8, "conv3": 24, "conv4": 56, "dense": 88}
PASS_BASE = {"conv1": 0, "conv2": 7, "conv3": 25, "conv4": 97, "dense": 113}
WEIGHT_PASSES = 177
PIPELINE_START = 3
LEAD_PERIOD = 8
LAYER_GAP = 30
DONE_DELAY = 33


def unmorton(index):
    x = sum(((index >> (2 * bit)) & 1) << bit for bit in range(5))
    y = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(5))
    return y, x


def weight_passes(network):
    """Arrange the weights as [pass][row][column], the order the array consumes them."""
    words = np.zeros((WEIGHT_PASSES, 8, 8), dtype=np.int64)

    weight = network["conv1"][0]
    for step in range(7):
        for row in range(8):
            index = 8 * step + row
            if index < 54:
                tap, channel = divmod(index, 6)
                words[PASS_BASE["conv1"] + step, row] = weight[:, channel, tap // 3, tap % 3]

    weight = network["conv2"][0]
    for group in range(2):
        for tap in range(9):
            for row in range(8):
                words[PASS_BASE["conv2"] + 9 * group + tap, row] = \
                    weight[8 * group:8 * group + 8, row, tap // 3, tap % 3]

    weight = network["conv3"][0]
    for group in range(4):
        for tap in range(9):
            for channel_group in range(2):
                for row in range(8):
                    words[PASS_BASE["conv3"] + 18 * group + 2 * tap + channel_group, row] = \
                        weight[8 * group:8 * group + 8, 8 * channel_group + row, tap // 3, tap % 3]

    weight = network["conv4"][0]
    for group in range(4):
        for channel_group in range(4):
            for row in range(8):
                words[PASS_BASE["conv4"] + 4 * group + channel_group, row] = \
                    weight[8 * group:8 * group + 8, 8 * channel_group + row, 0, 0]

    weight = network["dense"][0]
    for channel_group in range(4):
        for position in range(16):
            y, x = unmorton(position)
            for row in range(8):
                flat = (8 * channel_group + row) * 16 + 4 * y + x
                words[PASS_BASE["dense"] + 16 * channel_group + position, row] = weight[:, flat]
    return words


def register_writes(network):
    """Host load of one weight bank as (address, data) pairs."""
    writes = []
    for layer, name in enumerate(("conv1", "conv2", "conv3", "conv4")):
        writes.append((ADDRESS_SHIFT + layer, network[name][2]))
    for name, base in BIAS_BASE.items():
        for index, value in enumerate(network[name][1]):
            writes.append((ADDRESS_BIAS + base + index, int(value) & 0xFFFFFFFF))
    words = weight_passes(network)
    for weight_pass in range(WEIGHT_PASSES):
        for row in range(8):
            word = 8 * weight_pass + row
            for half in range(2):
                data = 0
                for byte in range(4):
                    data |= (int(words[weight_pass, row, 4 * half + byte]) & 0xFF) << (8 * byte)
                writes.append((ADDRESS_WEIGHT + 2 * word + half, data))
    return writes


def expected_cycles():
    """Start-to-done cycles of one object, from the sequencer's periods."""
    periods = 14 * 512 + 18 * 256 + 72 * 64 + 16 * 16 + 4 * LAYER_GAP + 64 * 8
    last_pixel = PIPELINE_START + LEAD_PERIOD + periods - 8
    return last_pixel + DONE_DELAY


def patches(seed):
    generator = np.random.default_rng(seed)
    cases = [generator.integers(0, 256, size=(6, 32, 32)) for _ in range(6)]
    cases.append(np.full((6, 32, 32), 128))
    cases.append(np.zeros((6, 32, 32), dtype=np.int64))
    cases.append(np.full((6, 32, 32), 255))
    ramp = (np.arange(32)[None, :, None] * 8 + np.arange(32)[None, None, :] * 3 + np.arange(6)[:, None, None] * 40) % 256
    cases.append(ramp)
    return [np.asarray(case, dtype=np.int64) for case in cases]


def own_networks(seed):
    print("make_cases: using the testbench's own network arithmetic")
    first = reference_network.generate(seed)
    second = reference_network.generate(seed + 1, flavour="edge")
    return [(first, lambda patch: reference_network.run(first, patch)),
            (second, lambda patch: reference_network.run(second, patch))]


def model_networks(seed):
    print(f"make_cases: using balasore_model.network with {NETWORK_CASES.relative_to(ROOT)}")
    sys.path.insert(0, str(ROOT / "model"))
    from balasore_model import network as model  # noqa: E402
    loaded = model.Network.load(NETWORK_CASES)
    edge = reference_network.generate(seed + 1, flavour="edge")
    names = ("conv1", "conv2", "conv3", "conv4", "dense")
    edge_model = model.Network([edge[name][0] for name in names],
                               [edge[name][1] for name in names],
                               [edge[name][2] for name in names[:4]])
    return [(model_arrays(loaded), loaded.run), (edge, edge_model.run)]


def model_arrays(loaded):
    """Map the model's network object to the arrays this script lays out."""
    names = ("conv1", "conv2", "conv3", "conv4", "dense")
    missing = [name for name in ("weights", "biases", "shifts") if not hasattr(loaded, name)]
    if missing:
        raise SystemExit(f"make_cases: Network lacks {', '.join(missing)}; update model_arrays")
    arrays = {}
    for layer, name in enumerate(names):
        weight = np.asarray(loaded.weights[layer], dtype=np.int64)
        bias = np.asarray(loaded.biases[layer], dtype=np.int64)
        if name == "dense":
            arrays[name] = (weight.reshape(8, 512), bias)
        else:
            arrays[name] = (weight, bias, int(loaded.shifts[layer]))
    return arrays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--own", action="store_true", help="use the testbench's own network even if the model has one")
    arguments = parser.parse_args()
    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)

    if MODEL_NETWORK.exists() and not arguments.own:
        if not NETWORK_CASES.is_dir():
            raise SystemExit(f"make_cases: {NETWORK_CASES.relative_to(ROOT)} is missing")
        sets = model_networks(arguments.seed)
    else:
        sets = own_networks(arguments.seed)

    for index, (network, _) in enumerate(sets):
        writes = register_writes(network)
        with open(output / f"weights_{index}.txt", "w") as file:
            file.write(f"{len(writes)}\n")
            for address, data in writes:
                file.write(f"{address:04x} {data:08x}\n")
        print(f"make_cases: weight set {index}, {len(writes)} register writes")

    jobs = [(0, patch) for patch in patches(arguments.seed)]
    jobs += [(1, patch) for patch in patches(arguments.seed + 7)[:4]]
    classes = []
    with open(output / "cases.txt", "w") as file:
        file.write(f"{len(jobs)} {expected_cycles()}\n")
        for weight_set, patch in jobs:
            scores = [int(score) for score in sets[weight_set][1](patch)]
            label = reference_network.classify(np.asarray(scores))
            classes.append(label)
            file.write(f"{weight_set}\n")
            for row in range(32):
                for column in range(32):
                    views = []
                    for view in range(2):
                        red, green, blue = (int(patch[3 * view + color, row, column]) for color in range(3))
                        views.append(f"{blue << 16 | green << 8 | red:06x}")
                    file.write(" ".join(views) + "\n")
            file.write(" ".join(f"{score & 0xFFFFFFFF:08x}" for score in scores) + f" {label}\n")
    print(f"make_cases: {len(jobs)} jobs, classes {classes}, expected {expected_cycles()} cycles each")


if __name__ == "__main__":
    main()
