"""Passes of the front end: projection, robust weight and accumulation, with the column scale
that the projection keeps from pass to pass."""

from model.accumulate import accumulate
from model.projection import PARAM_ZMIN, DepthScale, Projection, zmin_bits
from model.robust import RobustWeight


class FrontEnd:
    def __init__(self):
        self.scale = DepthScale()

    def param(self, address, value):
        if address == PARAM_ZMIN:
            self.scale.write_zmin(zmin_bits({PARAM_ZMIN: value}))

    def run_pass(self, params, records, lanes):
        """Returns (sums, cost, saturated, jac_exp, entries, missed) for one pass over the records."""
        zmin_exp = zmin_bits(params)
        self.scale.start_pass(zmin_exp)
        projection = Projection(params, self.scale.exponent)
        robust = RobustWeight(params)
        weighted = []
        entries = []
        for record in records:
            projected = projection.project(record)
            self.scale.track(projected)
            result = robust.weigh(projected)
            weighted.append(result)
            entries.append(result["entry"])
        sums, cost, saturated = accumulate(weighted, lanes)
        return sums, cost, saturated, list(projection.jac_exp), entries, self.scale.missed(zmin_exp)
