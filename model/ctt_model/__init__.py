# ----------------------------------------------------------------------------
# __init__.py : bit-exact reference model of the trigger block
# ----------------------------------------------------------------------------

from . import config
from .block import BlockConfig, BlockModel, CrossingResult, block_crossing
from .fit import (SEED_TABLE, FitDetail, fit_crystal, fit_detail, nr_recip,
                  recip_mantissa)
from .frame import (build_frame, bytes_to_halfwords, crc16, crc16_update,
                    frame_crc, parse_frame)
from .grid import (block_3x3, fit_order, global_index, map_location,
                   neighbours, tower_crystal, write_step)
from .lane import FitResult, LaneModel
from .link import LinkCrossing, LinkFrame, link_crossings, link_words, receive
from .regs import ApbReply, RegisterModel
from .rows import (CalRow, join_words, pack_cal_row, pack_exp_row,
                   split_words, unpack_cal_row, unpack_exp_row)
from .top import (candidate_word, candidates, cluster, compare,
                  confirmation_step, is_seed, output_slots, seeds, vertex_bin)
