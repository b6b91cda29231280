# MEND OF RELEASE 1.6

# The FIFO's read side takes the export reset through a synchronizer of its own. make applies the patch after the
# mends of release 1.5, to the grade's RTL (rf1200/rf1200.mk) and to release 1.0's configuration (fix/fix.mk).
RESET_RTL_PATCH := reset/rtl.patch
