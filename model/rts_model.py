import argparse
import sys

import hsiao
import registers

STATUS_NAMES = {0: "clean", 1: "corrected", 2: "uncorrectable", 3: "config"}
TAGS = 256
ADDRESS_MASK = (1 << 24) - 1
DATA_MASK = (1 << 128) - 1
COUNTER_MAX = 0xFFFF


class Response:
    def __init__(self, tag, status, data, note=""):
        self.tag = tag
        self.status = status
        self.data = data
        self.note = note

    def __str__(self):
        status = STATUS_NAMES.get(self.status, "x")
        data = "x" * 32 if self.data is None else f"{self.data:032x}"
        line = f"{self.tag:3d} {status:13s} {data}"
        return f"{line} {self.note}" if self.note else line


class ReferenceModel:
    def __init__(self):
        self.dram = {}
        self.undefined = set()
        self.staged = {}
        self.unsettled = []
        self.reset()

    def reset(self):
        # Writes since the last fence may still be staged or in flight, so a reset leaves their words undefined
        self.undefined |= set(self.staged)
        for response in self.unsettled:
            response.note = "dropped if outstanding at reset"
        self.staged = {}
        self.config = dict(registers.DEFAULTS)
        self.corrected_reads = 0
        self.uncorrectable_reads = 0
        self.next_tag = 0
        self.unsettled = []

    # REQUESTS
    def write(self, address, data):
        address &= ADDRESS_MASK
        self.staged[address] = data & DATA_MASK
        self.undefined.discard(address)

    def read(self, address):
        address &= ADDRESS_MASK
        if address in self.staged:
            response = Response(self._take_tag(), hsiao.CLEAN, self.staged[address])
        elif address in self.undefined:
            response = Response(self._take_tag(), None, None, "undefined after reset")
        else:
            data, status = hsiao.decode_pair(self.dram.get(address, 0))
            response = Response(self._take_tag(), status, data)
            self._count(status)
        self.unsettled.append(response)
        return response

    def config_read(self, register):
        register &= 0xFF
        value = self.config.get(register, 0)
        if register == registers.STATUS:
            value = self.corrected_reads << 16 | self.uncorrectable_reads << 32
        response = Response(self._take_tag(), 3, value)

        # STATUS counts a read when its response leaves, which can be after a later config read
        if register == registers.STATUS and any(r.status in (1, 2) for r in self.unsettled):
            response.note = "counters may lag reads since the last fence"
        self.unsettled.append(response)
        return response

    def config_write(self, register, value):
        self.fence()
        new_value = registers.written_value(register & 0xFF, value & ((1 << 64) - 1))
        if new_value is not None:
            self.config[register & 0xFF] = new_value

    def fence(self):
        for address, data in self.staged.items():
            self.dram[address] = hsiao.encode_pair(data)
        self.staged = {}
        self.unsettled = []

    # ERROR INJECTION
    def flip(self, address, bits):
        address &= ADDRESS_MASK
        if address in self.staged:
            raise ValueError(f"address {address:#08x} may still be staged, so a flip needs a config write before it")
        word = self.dram.get(address, 0)
        for bit in bits:
            if not 0 <= bit < 144:
                raise ValueError(f"bit {bit} is outside the 144-bit burst")
            word ^= 1 << bit
        self.dram[address] = word

    def _take_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % TAGS
        return tag

    def _count(self, status):
        if status == hsiao.CORRECTED:
            self.corrected_reads = min(self.corrected_reads + 1, COUNTER_MAX)
        if status == hsiao.UNCORRECTABLE:
            self.uncorrectable_reads = min(self.uncorrectable_reads + 1, COUNTER_MAX)


def run_case(lines):
    model = ReferenceModel()
    responses = []
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0].lower(), [int(word, 0) for word in words[1:]]
        try:
            if command == "read" and len(arguments) == 1:
                responses.append(model.read(*arguments))
            elif command == "write" and len(arguments) == 2:
                model.write(*arguments)
            elif command == "config_read" and len(arguments) == 1:
                responses.append(model.config_read(*arguments))
            elif command == "config_write" and len(arguments) == 2:
                model.config_write(*arguments)
            elif command == "flip" and len(arguments) >= 2:
                model.flip(arguments[0], arguments[1:])
            elif command == "reset" and not arguments:
                model.reset()
            else:
                raise ValueError(f"cannot parse '{raw.strip()}'")
        except ValueError as error:
            raise SystemExit(f"line {number}: {error}")
    return responses


def main():
    parser = argparse.ArgumentParser(description="Expected responses of one channel for a request sequence.")
    parser.add_argument("casefile")
    arguments = parser.parse_args()
    with open(arguments.casefile) as case:
        for response in run_case(case):
            print(response)


if __name__ == "__main__":
    sys.exit(main())
