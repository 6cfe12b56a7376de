from dataclasses import replace

from core import RESET_CONFIG, Command, Core, Pins


def sample_word(i_part, q_part):
    return (i_part & 0xFF) | ((q_part & 0xFF) << 8)


class Harness:
    """Drives the core domain alone: a short reset, then a first update at core cycle 256."""

    def __init__(self, lanes=2, **fields):
        self.events = []
        self.core = Core(lanes, on_event=lambda kind, bench, info: self.events.append((kind, bench, info)))
        self.outputs = []
        self.bench = 0
        for _ in range(4):
            self.step(Pins(core_rst_n=0))
        self.config = replace(RESET_CONFIG, **fields)
        self.step(Pins(core_rst_n=1))
        self.core.post(self.core.bench_of(256), Command("update", config=self.config))

    @property
    def cycle(self):
        return self.core.cycle + 1

    def step(self, pins):
        output = self.core.step(self.bench, pins)
        self.outputs.append(output)
        self.bench += 1
        return output

    def run_to(self, core_cycle, pins_of=lambda c: Pins(core_rst_n=1)):
        while self.core.base is None or self.bench < self.core.bench_of(core_cycle):
            cycle = self.bench - self.core.base if self.core.base is not None else -1
            pins = pins_of(cycle)
            pins.core_rst_n = 1
            self.step(pins)

    def output(self, core_cycle):
        return self.outputs[self.core.bench_of(core_cycle)]

    def post(self, core_cycle, kind, **fields):
        self.core.post(self.core.bench_of(core_cycle), Command(kind, **fields))

    def fill_tables(self, entry=(0,) * 6):
        for table in self.core.tables.values():
            table[:] = [entry] * 256
