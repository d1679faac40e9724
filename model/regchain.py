# ---------------------------------------------------------------------------
# regchain.py : transaction model of the register chain
# ---------------------------------------------------------------------------

from collections import deque, namedtuple

Request = namedtuple("Request", "write hop addr wdata")
Response = namedtuple("Response", "err rdata")

ACCESS_CYCLES = 6


class ChainNode:
    """One macro's chain stage, clocked by reg_clk, with its core behind it."""

    def __init__(self, core, access_cycles=ACCESS_CYCLES):
        self.core = core
        self.access_cycles = access_cycles
        self.reset()

    def reset(self):
        self.request_out = None
        self.response_out = None
        self.access = None
        self.countdown = 0
        self.own = deque()

    def busy(self):
        return self.access is not None or len(self.own) > 0

    def perform(self, request):
        if not self.core.core_ready:
            return Response(True, 0)
        if request.write:
            return Response(self.core.reg_write(request.addr, request.wdata), 0)
        data, err = self.core.reg_read(request.addr)
        return Response(err, data)

    def clock(self, request_in, response_in):
        # access in flight
        if self.access is not None:
            self.countdown -= 1
            if self.countdown <= 0:
                self.own.append(self.perform(self.access))
                self.access = None

        # request routing
        request_out = None
        if request_in is not None:
            if request_in.hop > 0:
                request_out = request_in._replace(hop=request_in.hop - 1)
            elif self.busy() or not self.core.core_ready:
                # a refusal that finds an own response waiting is dropped unanswered
                if not self.own:
                    self.own.append(Response(True, 0))
            else:
                self.access = request_in
                self.countdown = self.access_cycles - 1
                if self.countdown <= 0:
                    self.own.append(self.perform(request_in))
                    self.access = None

        # passing response leaves first
        if response_in is not None:
            response_out = response_in
        elif self.own:
            response_out = self.own.popleft()
        else:
            response_out = None

        self.request_out = request_out
        self.response_out = response_out


class RegisterChain:
    """Macros chained north to south; the master drives the north end."""

    def __init__(self, cores, access_cycles=ACCESS_CYCLES):
        if isinstance(access_cycles, int):
            access_cycles = [access_cycles] * len(cores)
        self.nodes = [ChainNode(core, cycles) for core, cycles in zip(cores, access_cycles)]

    def cycle(self, request=None):
        """One reg_clk cycle. Returns the south-end (request, response) seen in this cycle."""
        last = self.nodes[-1]
        south = (last.request_out, last.response_out)
        inputs = [(request, None)]
        for node in self.nodes[:-1]:
            inputs.append((node.request_out, node.response_out))
        for node, (request_in, response_in) in zip(self.nodes, inputs):
            node.clock(request_in, response_in)
        return south

    def transfer(self, write, hop, addr, wdata=0, timeout=64):
        """Issue one request and wait for its response; None on time-out."""
        self.cycle(Request(write, hop, addr, wdata))
        for _ in range(timeout):
            _, response = self.cycle()
            if response is not None:
                return response
        return None
