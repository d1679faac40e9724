# ---------------------------------------------------------------------------
# test_regchain.py : register chain routing, refusals and response order
# ---------------------------------------------------------------------------

from model.nlc_model import LaredoModel
from model.regchain import ChainNode, RegisterChain, Request, Response


def two_macros(access_cycles=6):
    cores = [LaredoModel(12), LaredoModel(12)]
    return cores, RegisterChain(cores, access_cycles)


def run(chain, requests, cycles):
    """Drive requests keyed by cycle; return the south-end responses keyed by cycle."""
    responses = {}
    south_requests = {}
    for cycle in range(cycles):
        request, response = chain.cycle(requests.get(cycle))
        if response is not None:
            responses[cycle] = response
        if request is not None:
            south_requests[cycle] = request
    return responses, south_requests


def test_hop_routing():
    cores, chain = two_macros()
    assert chain.transfer(True, 0, 0x101, 0x1111) == Response(False, 0)
    assert chain.transfer(True, 1, 0x101, 0x2222) == Response(False, 0)
    assert cores[0].reg_read(0x101) == (0x1111, False)
    assert cores[1].reg_read(0x101) == (0x2222, False)
    assert chain.transfer(False, 0, 0x101) == Response(False, 0x1111)
    assert chain.transfer(False, 1, 0x101) == Response(False, 0x2222)
    assert chain.transfer(False, 1, 0x3FF) == Response(True, 0)


def test_response_timing_and_unanswered_hop():
    cores, chain = two_macros()
    responses, south = run(chain, {0: Request(False, 0, 0x002, 0)}, 20)
    assert responses == {7: Response(False, 24)}
    assert south == {}
    responses, south = run(chain, {0: Request(False, 1, 0x002, 0)}, 20)
    assert responses == {7: Response(False, 24)}

    # a hop count beyond the chain leaves the south end as a request
    responses, south = run(chain, {0: Request(True, 3, 0x101, 0x55)}, 70)
    assert responses == {}
    assert south == {2: Request(True, 1, 0x101, 0x55)}
    assert cores[0].reg_read(0x101) == (0x48656, False)
    assert cores[1].reg_read(0x101) == (0x48656, False)


def test_busy_refusal_has_no_effect():
    cores, chain = two_macros()
    requests = {0: Request(True, 0, 0x101, 0x1234), 2: Request(True, 0, 0x101, 0x4321)}
    responses, _ = run(chain, requests, 20)
    assert responses == {4: Response(True, 0), 7: Response(False, 0)}
    assert cores[0].reg_read(0x101) == (0x1234, False)


def test_not_ready_is_refused_at_once():
    cores, chain = two_macros()
    cores[1].core_ready = False
    responses, _ = run(chain, {0: Request(True, 1, 0x101, 0x1234)}, 20)
    assert responses == {2: Response(True, 0)}
    assert cores[1].reg_read(0x101) == (0x48656, False)


def test_passing_response_leaves_first():
    cores, chain = two_macros(access_cycles=[6, 7])
    requests = {0: Request(False, 1, 0x000, 0), 1: Request(False, 0, 0x002, 0)}
    responses, _ = run(chain, requests, 20)

    # both responses are ready at the south stage on edge 7
    assert responses == {8: Response(False, 24), 9: Response(False, 0x4E4C020C)}


def test_refusal_dropped_while_own_response_waits():
    core = LaredoModel(12)
    node = ChainNode(core, access_cycles=2)
    passing = Response(False, 0xAAAA)
    inputs = [
        (Request(False, 0, 0x002, 0), None),
        (None, passing),
        (Request(True, 0, 0x002, 5), passing),
        (None, passing),
        (None, None),
        (None, None),
    ]
    seen = []
    for request, response in inputs:
        node.clock(request, response)
        seen.append(node.response_out)
    assert seen == [None, passing, passing, passing, Response(False, 24), None]
    assert core.reg_read(0x002) == (24, False)
