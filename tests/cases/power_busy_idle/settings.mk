# ----------------------------------------------------------------------------
# settings.mk : idle activity taken from the sustained workload
# ----------------------------------------------------------------------------
# The idle figure is measured over the workload run's window, so the ratio
# comes out near 100% and the power check must fail.
CHECK_POWER_IDLE_RUN    := +test=workload
CHECK_POWER_IDLE_WINDOW := workload_start_ns workload_end_ns
