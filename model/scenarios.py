# Event-free test scenarios

# Each entry gives the testbench's test name, the scene, the registers written
# before frame 0, the streamed frame count and the window lengths N that the
# model must report, in order, the last one possibly still in flight.
SCENARIOS = [
    {"name": "workload", "scene": "0,8,0,7", "registers": {"WIN_CTRL": 0x00400800},
     "frames": 3, "lengths": (1, 1, 1)},

    # different factors for 45 and 135 degrees, so a slice that compares a
    # response against the other diagonal's threshold changes the flags. The
    # bands also move down a cell row a frame, so the cells along their edges
    # move with dy = -1. Their dx ties everywhere but at the frame's side
    # edges, and a reversed slice that ranks or evaluates dx in arrival order
    # picks other codes.
    {"name": "diagonal", "scene": "1,8,8,3",
     "registers": {"THR_INIT": 0x78201420, "WIN_CTRL": 0x00400800},
     "frames": 2, "lengths": (1, 1)},

    {"name": "static", "scene": "0,0,0,11", "registers": {"WIN_CTRL": 0x00400800},
     "frames": 9, "lengths": (1, 1, 2, 4, 8)},

    # THR_INIT is raised because at the reset factor every cell of this scene
    # has all four bits set, so no shift is seen and N grows instead
    {"name": "moving", "scene": "0,8,8,5",
     "registers": {"THR_INIT": 0x40404040, "WIN_CTRL": 0x00400801},
     "frames": 5, "lengths": (2, 2, 1)},

    {"name": "rows126", "scene": "0,-8,0,9", "registers": {"WIN_CTRL": 0x00400800},
     "frames": 3, "lengths": (1, 1, 1)},

    # moves up and left a cell a frame, so rows 126 and 127 mostly win
    # shifts with dy = 1, whose reference blocks reach row 128 below the
    # frame. The border packets of row 126 must carry that row as zeros.
    # THR_INIT is raised as in the moving scene.
    {"name": "rows126up", "scene": "0,-8,-8,13",
     "registers": {"THR_INIT": 0x40404040, "WIN_CTRL": 0x00400800},
     "frames": 2, "lengths": (1, 1)},

    {"name": "stepzero", "scene": "0,8,0,7", "registers": {"THR_STEP": 0x00000000},
     "frames": 4, "lengths": (1, 1, 1, 1)},
]
