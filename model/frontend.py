"""Passes of the front end: projection, robust weight and accumulation, with the column scale
that the projection keeps from pass to pass and takes from the loader's depth bound."""

from model.accumulate import accumulate
from model.projection import PARAM_ZMIN, TRACKER_EMPTY, DepthScale, Projection, zmin_bits
from model.robust import RobustWeight


class FrontEnd:
    def __init__(self):
        self.scale = DepthScale()
        self.start_bits = TRACKER_EMPTY

    def load(self, start_bits):
        """The loader's depth bound of the problem whose configuration is written next."""
        self.start_bits = start_bits

    def param(self, address, value):
        if address == PARAM_ZMIN:
            self.scale.write_zmin(zmin_bits({PARAM_ZMIN: value}), self.start_bits)

    def keep(self, params):
        return self.scale.keep(zmin_bits(params))

    def run_pass(self, params, records, lanes):
        """Returns (sums, cost, saturated, jac_exp, entries, below) for one pass over the records, below
        the number of tracked records nearer than the column scale."""
        zmin_exp = zmin_bits(params)
        self.scale.start_pass()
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
        return sums, cost, saturated, list(projection.jac_exp), entries, self.scale.below
