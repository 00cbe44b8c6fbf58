import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as cases  # noqa: E402

CARRIERS = [2, 9, 17, 28]
EXTRA_FRAMES = 16


def main():
    parser = argparse.ArgumentParser(description="Write the clock switching case from the reference model.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--frames", type=int, default=256)
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()

    rng = random.Random(f"{arguments.seed}:switching")
    case = cases.paced_case(rng, "switching", CARRIERS, arguments.frames, EXTRA_FRAMES)
    case.run_model(arguments.frames, EXTRA_FRAMES)

    arguments.out.mkdir(parents=True, exist_ok=True)
    case.write_files(arguments.out)
    print(f"{case.name}: {len(case.writes)} writes, {len(case.words)} words, {len(case.expected)} samples")


if __name__ == "__main__":
    main()
