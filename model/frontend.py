"""One pass of the front end: projection, robust weight and accumulation."""

from model.accumulate import accumulate
from model.projection import Projection
from model.robust import RobustWeight


def run_pass(params, records, lanes):
    """Returns (sums, cost, saturated, jac_exp, entries) for one pass over the records."""
    projection = Projection(params)
    robust = RobustWeight(params)
    weighted = []
    entries = []
    for record in records:
        projected = projection.project(record)
        result = robust.weigh(projected)
        weighted.append(result)
        entries.append(result["entry"])
    sums, cost, saturated = accumulate(weighted, lanes)
    return sums, cost, saturated, list(projection.jac_exp), entries
