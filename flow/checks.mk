# BIST collar levels on the SRAM pins of both routed netlists, with the
# collar selects held at their func value
COLLAR_LANE = --macro u_stack.u_ram --macro u_trail.u_ram --macro u_ray.u_ram \
  --select bist_active=0 --collar bist_write --collar bist_index --collar bist_value \
  --compare bist_fail
COLLAR_TOP = --macro u_ray_store/u_ray_store_lo.u_macro --macro u_ray_store/u_ray_store_hi.u_macro \
  --select u_mbist/store_bist_en=0 --collar u_mbist/store_bist_we --collar u_mbist/store_bist_addr \
  --collar u_mbist/store_bist_data --compare u_mbist/fail --liberty $(LANE_VIEWS)/rtu_lane_slow.lib

.PHONY: collar-levels

# both levels run, and the target fails if either fails
collar-levels:
	status=0; \
	python3 scripts/collar_levels.py $(LANE_RESULTS)/6_final.v $(COLLAR_LANE) || status=1; \
	python3 scripts/collar_levels.py $(RTU_RESULTS)/6_final.v $(COLLAR_TOP) || status=1; \
	exit $$status
