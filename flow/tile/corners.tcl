# Kit timing views at SS and FF, for setup and hold in one session

set corners {SS FF}
source flow/common/kit.tcl
