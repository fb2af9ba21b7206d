"""Reference model of the lane"""

from cdpd_coefficients import (LOWER_EDGE, UPPER_EDGE, SAMPLE_RATE, WAVELENGTH_NM, arcsine_curve, arcsine_fields,
                               arcsine_table, arcsine_word, coefficient_value, coefficient_word, design_coefficients,
                               design_response, dispersion_response, identity_arcsine, plain_coefficients,
                               predicted_errors, ssb_field, target_response, whole_record_filter)
from cdpd_fft import OUTPUT_ORDER, bitrev, fft64, ifft64, natural_order, transform
from cdpd_lane import (ARCSINE_I, ARCSINE_Q, BIAS_TRIM, BIST_START, BIST_STATUS, BLOCK_INDEX, CAPABILITY, COEF,
                       DROP_COUNT, ENGINE_ENABLE, ENGINE_PARKED, GAIN_TRIM, ID, IDLE_CODE, LOOP_CONTROL, LOOP_TARGET,
                       MON_LAST, STATUS, SWAP_INDEX, SWAP_TAKEN, Lane, engine_output, pack_beat, rail_map,
                       unpack_beat, unpack_codes)
