import json
import subprocess
import sys
from pathlib import Path

import gen_cases

MODEL = Path(__file__).resolve().parents[1]

# the model loaded with only its core period changed, as the vectors for a faster grade are written
PROGRAM = """
import json, sys, types
from pathlib import Path
model = Path(sys.argv[1])
path = model / "scenario.py"
scenario = types.ModuleType("scenario")
scenario.__file__ = str(path)
sys.modules["scenario"] = scenario
sys.path.insert(0, str(model))
source = path.read_text().replace("CORE_NS = 0.941\\n", f"CORE_NS = {float(sys.argv[2])!r}\\n")
exec(compile(source, str(path), "exec"), scenario.__dict__)
import gen_cases
print(json.dumps({"chain": gen_cases.CHAIN, "shared": gen_cases.SHARED_RESEND}))
"""


def figures_at(core_ns):
    result = subprocess.run([sys.executable, "-c", PROGRAM, str(MODEL), str(core_ns)], capture_output=True,
                            text=True, check=True)
    return json.loads(result.stdout)


def test_chain_at_941_ps_keeps_six_and_twelve_apb_periods():
    assert gen_cases.CHAIN == (("read", 2), ("read", 4), ("load", 6), ("read", 8), ("read", 10), ("update", 12))
    assert gen_cases.SHARED_RESEND


def test_chain_at_833_ps_takes_ten_and_twenty_apb_periods():
    figures = figures_at(0.833)
    chain = [tuple(item) for item in figures["chain"]]
    assert ("load", 10) in chain and chain[-1] == ("update", 20)
    assert [periods for _, periods in chain] == list(range(2, 21, 2))
    assert not figures["shared"]
