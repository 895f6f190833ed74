# Murphi models of the mark, post and harvest ordering

MESSAGE_NAIVE := 1 2 3 4 5 6 7
PIPELINE_NAIVE := 1 2 3 4 5 6 7 8 9

.PHONY: model model-naive model-deps

# The Murphi verifier generator, from the distribution's packages (as root)
model-deps:
	apt-get install -y rumur

model:
	sh model/run_model.sh messages 0 pass
	sh model/run_model.sh pipeline 0 pass

# Every naive variant must be caught by one of the checks. All of them run,
# and the target fails at the end if any was not caught.
model-naive:
	@missed=""; \
	for v in $(MESSAGE_NAIVE); do \
	  sh model/run_model.sh messages $$v fail || missed="$$missed messages_v$$v"; \
	done; \
	for v in $(PIPELINE_NAIVE); do \
	  sh model/run_model.sh pipeline $$v fail || missed="$$missed pipeline_v$$v"; \
	done; \
	if [ -n "$$missed" ]; then echo "model-naive: FAILED, not caught:$$missed"; exit 1; fi; \
	echo "model-naive: every variant caught"
