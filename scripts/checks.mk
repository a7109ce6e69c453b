# Own checks

include scripts/xcheck.mk
include scripts/scan.mk
include scripts/sta.mk
include scripts/gaps.mk
