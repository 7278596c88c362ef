PARAM_R0 = 0
PARAM_T0 = 9
PARAM_FX = 12
PARAM_FY = 13
PARAM_CX = 14
PARAM_CY = 15
PARAM_ZMIN = 16

TERM_MAX = (1 << 17) - 1            # symmetric saturation of residual and Jacobian
OPERAND_BITS = 25                   # every shared multiplier is 25 x 25 signed
CAMERA_BITS = 38                    # camera-frame point, LSB 2^-26 m
INTRINSIC_MAX = (1 << 22) - 1       # fx fy cx cy held as unsigned 22 bits
ZMIN_MAX = (1 << 23) - 1
TANGENT_ONE = 1 << 18               # x'/z' and y'/z' carry 18 fraction bits
TRACKER_EMPTY = 31                  # above every depth bit length
SCALE_HEADROOM = 1
SCALE_SLACK = 4                     # bits a kept pass may lie below its nearest record's scale


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, amount):
    """Shift right with rounding half up."""
    return (value + (1 << (amount - 1))) >> amount


def saturate_term(value):
    return clamp(value, -TERM_MAX, TERM_MAX)


def normalize(value):
    """Leading sign bits of a 38-bit value, and its top 25 bits after the shift."""
    if value < 0:
        length = (~value).bit_length()
    else:
        length = value.bit_length()
    shift = CAMERA_BITS - 1 - length
    mantissa = signed(value << shift, CAMERA_BITS) >> (CAMERA_BITS - OPERAND_BITS)
    return mantissa, shift


def reciprocal(divisor):
    """floor(2^47 / divisor) for a divisor in [2^23, 2^24), clamped to 24 bits."""
    return min((1 << 47) // divisor, (1 << 24) - 1)


def zmin_bits(params):
    """Bit length of z_min as the projection holds it, at 2^-14 m."""
    return clamp(signed(params.get(PARAM_ZMIN, 0), 32), 1, ZMIN_MAX).bit_length()


def tracked(result):
    """A record sets the scale if it lies in front of z_min and carries weight."""
    return not result["behind"] and not result["excluded"] and result["prior"] != 0


class DepthScale:
    """Scale exponent of the translation columns and the depth tracker, kept across passes."""

    def __init__(self):
        self.exponent = 0
        self.tracker = TRACKER_EMPTY
        self.below = 0

    def tracker_scale(self, zmin_exp):
        return max(zmin_exp, self.tracker - SCALE_HEADROOM)

    def write_zmin(self, zmin_exp, start_bits=TRACKER_EMPTY):
        """A z_min write: the starting pass takes the loader's depth bound, never nearer than z_min."""
        self.exponent = start_bits if start_bits != TRACKER_EMPTY and start_bits > zmin_exp else zmin_exp
        self.tracker = TRACKER_EMPTY

    def start_pass(self):
        self.tracker = TRACKER_EMPTY
        self.below = 0

    def missed(self, zmin_exp):
        """The last pass missed its records: a tracked record lay below the scale, or the scale lay
        more than SCALE_SLACK bits below the one its nearest record sets."""
        if self.tracker == TRACKER_EMPTY:
            return False
        return self.tracker < self.exponent or self.tracker_scale(zmin_exp) > self.exponent + SCALE_SLACK

    def keep(self, zmin_exp):
        """The last pass is kept (the starting pass, or an accepted candidate) and sets the scale.
        Returns whether that pass missed its records."""
        missed = self.missed(zmin_exp)
        if self.tracker != TRACKER_EMPTY:
            self.exponent = self.tracker_scale(zmin_exp)
        return missed

    def track(self, result):
        """Tracks a record's depth, and counts the tracked records below the scale, which add no
        translation terms."""
        if tracked(result):
            self.tracker = min(self.tracker, result["depth_bits"])
            if result["depth_bits"] < self.exponent:
                self.below += 1


# Every value is an integer of the width of its register in the RTL, and every
# shift truncates towards minus infinity unless it is marked as rounded.
class Projection:
    def __init__(self, params, scale_exp=None):
        def get(address):
            return signed(params.get(address, 0), 32)

        # pose
        self.rotation = [get(PARAM_R0 + k) for k in range(9)]
        self.translation = [get(PARAM_T0 + k) for k in range(3)]

        # intrinsics, scaled so that the larger focal length fills 24 bits
        self.fx = clamp(get(PARAM_FX), 0, INTRINSIC_MAX)
        self.fy = clamp(get(PARAM_FY), 0, INTRINSIC_MAX)
        self.cx = clamp(get(PARAM_CX), 0, INTRINSIC_MAX)
        self.cy = clamp(get(PARAM_CY), 0, INTRINSIC_MAX)
        self.focal_exp = max(self.fx, self.fy).bit_length()
        self.fx_scaled = self.fx << (24 - self.focal_exp)
        self.fy_scaled = self.fy << (24 - self.focal_exp)

        # minimum depth, and the depth bit length of the column scale, z_min's after its write
        self.z_min = clamp(get(PARAM_ZMIN), 1, ZMIN_MAX)
        self.zmin_exp = self.z_min.bit_length()
        self.scale_exp = self.zmin_exp if scale_exp is None else scale_exp

        # column exponents
        depth_exp = self.focal_exp - self.scale_exp - 10
        focal_exp = self.focal_exp - 22
        self.jac_exp = [depth_exp, depth_exp, depth_exp + 1, focal_exp, focal_exp, focal_exp - 2]

    def project(self, record):
        point = [signed(record >> (24 * k), 24) for k in range(3)]
        obs_u = (record >> 72) & 0xFFFF
        obs_v = (record >> 88) & 0xFFFF
        prior = (record >> 104) & 0xFFFF
        excluded = (record >> 120) & 1

        # camera-frame point at 2^-44 m, then 2^-26 m
        camera = []
        for row in range(3):
            total = self.translation[row] << 30
            for column in range(3):
                total += self.rotation[3 * row + column] * point[column]
            camera.append(saturate(total >> 18, CAMERA_BITS))
        x_camera, y_camera, z_camera = camera

        # a point behind z_min continues with z' = z_min
        behind = 1 if z_camera < (self.z_min << 12) else 0
        if behind:
            z_camera = self.z_min << 12

        # normalize and divide
        z_mantissa, z_shift = normalize(z_camera)
        y_mantissa, y_shift = normalize(y_camera)
        x_mantissa, x_shift = normalize(x_camera)
        inverse = reciprocal(z_mantissa)
        x_shift_right = 24 - z_shift + x_shift
        y_shift_right = 24 - z_shift + y_shift
        u_shift_right = min(47 - self.focal_exp - z_shift + x_shift, 63)
        v_shift_right = min(47 - self.focal_exp - z_shift + y_shift, 63)
        depth_bits = 25 - z_shift
        near = depth_bits < self.scale_exp
        inverse_shift_right = 0 if near else depth_bits - self.scale_exp

        # x'/z' and y'/z' mantissas, focal length over depth
        x_ratio = (x_mantissa * inverse) >> 24
        y_ratio = (y_mantissa * inverse) >> 24
        fx_over_z = (self.fx_scaled * (inverse >> inverse_shift_right)) >> 24
        fy_over_z = (self.fy_scaled * (inverse >> inverse_shift_right)) >> 24
        if near:
            fx_over_z = 0
            fy_over_z = 0

        # tangents at 2^-18, clamped at +-64
        x = saturate((x_ratio << 19) >> x_shift_right, OPERAND_BITS)
        y = saturate((y_ratio << 19) >> y_shift_right, OPERAND_BITS)

        # predicted offsets from the principal point at 2^-8 px
        u_pred = saturate((self.fx_scaled * x_ratio) >> u_shift_right, OPERAND_BITS)
        v_pred = saturate((self.fy_scaled * y_ratio) >> v_shift_right, OPERAND_BITS)

        # residual at 2^-4 px
        res_u = round_shift((obs_u << 4) - self.cx - u_pred, 4)
        res_v = round_shift((obs_v << 4) - self.cy - v_pred, 4)
        res_sat = 1 if saturate_term(res_u) != res_u or saturate_term(res_v) != res_v else 0
        res_u = saturate_term(res_u)
        res_v = saturate_term(res_v)

        # second-order tangent terms at 2^-18
        one_plus_xx = saturate(((x * x) >> 18) + TANGENT_ONE, OPERAND_BITS)
        one_plus_yy = saturate(((y * y) >> 18) + TANGENT_ONE, OPERAND_BITS)
        xy = saturate((x * y) >> 18, OPERAND_BITS)

        # Jacobian rows
        jac_u = [
            min(round_shift(fx_over_z, 7), TERM_MAX),
            0,
            -saturate_term(round_shift(fx_over_z * x, 26)),
            -saturate_term(round_shift(self.fx_scaled * xy, 28)),
            saturate_term(round_shift(self.fx_scaled * one_plus_xx, 28)),
            -saturate_term(round_shift(self.fx_scaled * y, 26)),
        ]
        jac_v = [
            0,
            min(round_shift(fy_over_z, 7), TERM_MAX),
            -saturate_term(round_shift(fy_over_z * y, 26)),
            -saturate_term(round_shift(self.fy_scaled * one_plus_yy, 28)),
            saturate_term(round_shift(self.fy_scaled * xy, 28)),
            saturate_term(round_shift(self.fy_scaled * x, 26)),
        ]

        return {
            "res_u": res_u,
            "res_v": res_v,
            "res_sat": res_sat,
            "jac_u": jac_u,
            "jac_v": jac_v,
            "prior": prior,
            "excluded": excluded,
            "behind": behind,
            "depth_bits": depth_bits,
            "near": int(near),
        }
