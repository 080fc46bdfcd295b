MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_RUN = python3 formal/run_model.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT)

.PHONY: model

# the runs with --expect must find their counterexample, or the target fails
model:
	$(MODEL_RUN) formal/tile_read.m tile_read
	$(MODEL_RUN) formal/tile_read.m tile_read_no_takeover --set WRITE_TAKEOVER=false \
	  --expect "network write waited past its bound"
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags_wide --set COLUMNS=4 --set CREDITS=3 \
	  --set ROW_WIDTH=4
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags_natural_order --set GROUPED_ROW_ORDER=false \
	  --expect "deadlock"
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags_single_count --set COLUMNS=4 --set CREDITS=3 \
	  --set ROW_WIDTH=4 --set COUNT_PER_PAIR=false --expect "window load read a column not yet filled"
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags_output_edge --set LOAD_PAST_OUTPUT_EDGE=false \
	  --expect "window column holds another pixel than its tap"
	$(MODEL_RUN) formal/line_buffer_tags.m line_buffer_tags_one_class --set COUNT_PER_CLASS=false \
	  --expect "window load read a column not yet filled"
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use_natural_order \
	  --set GROUPED_ROW_ORDER=false --set FETCH_ONCE=false
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use_refetch --set GROUPED_ROW_ORDER=false \
	  --expect "row fetched twice in one group pass"
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use_early_release --set EARLY_RELEASE=true \
	  --expect "slot released while an output row that mapped it still reads it"
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use_two_slots --set SLOTS=2 \
	  --expect "deadlock"
	$(MODEL_RUN) formal/line_buffer_last_use.m line_buffer_last_use_one_position --set POSITION_PER_CLASS=false \
	  --expect "column written twice or out of order"
