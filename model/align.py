# Sample FIFO alignment and fixed latency

from .constants import LATENCY_CYCLES
from .remap import encode_word, idle_word

FIFO_ENTRIES = 8
WRITE_STAGE = 2
READ_STAGE = 6
PORT_STAGE = LATENCY_CYCLES


class WriteSide:
    """cclk side: entries are written at cycle 2 with the sysref mark."""

    def __init__(self):
        self.entries = [(0, 0)] * FIFO_ENTRIES
        self.arm()

    def arm(self):
        self.aligned = False
        self.count = 0
        self.error = False

    def clock(self, word, sysref):
        mark = 0
        if sysref and not self.aligned:
            self.count = 0
            self.aligned = True
            mark = 1
        elif sysref and self.count % FIFO_ENTRIES:
            self.error = True
        elif sysref:
            mark = 1
        self.entries[self.count % FIFO_ENTRIES] = (word, mark)
        self.count += 1


class ReadSide:
    """dclk side: the read register loads entry 0 six cycles after the captured dac_sysref."""

    def __init__(self, write_side):
        self.write_side = write_side
        self.arm()

    def arm(self):
        self.aligned = False
        self.count = None
        self.align_error = False
        self.mark_error = False

    def clock(self, sysref):
        """Returns the live word of the read register, or None while the port gives the idle code."""
        if sysref:
            if not self.aligned:
                self.count = -READ_STAGE
            elif (self.count + READ_STAGE) % FIFO_ENTRIES:
                self.align_error = True
        if self.count is None:
            return None
        count = self.count
        self.count += 1
        if count < 0:
            return None
        word, mark = self.write_side.entries[count % FIFO_ENTRIES]
        if not self.aligned:
            if count == 0 and mark:
                self.aligned = True
                return word
            self.count = None
            return None
        if mark and count % FIFO_ENTRIES:
            self.mark_error = True
            self.aligned = False
            self.count = None
            return None
        return word


class Channel:
    """Ingress to DAC port, with cclk and dclk edges taken in step."""

    def __init__(self):
        self.write_side = WriteSide()
        self.read_side = ReadSide(self.write_side)
        self.ingress = [(0, 0)] * WRITE_STAGE
        self.port = [idle_word()] * (PORT_STAGE - READ_STAGE)

    def clock(self, word, ing_sysref, dac_sysref):
        """One cclk edge and the dclk edge that follows it; returns the DAC port word."""
        self.ingress.append((word, ing_sysref))
        staged, staged_sysref = self.ingress.pop(0)
        self.write_side.clock(staged, staged_sysref)

        live = self.read_side.clock(dac_sysref)
        self.port.append(idle_word() if live is None else encode_word(live))
        return self.port.pop(0)

