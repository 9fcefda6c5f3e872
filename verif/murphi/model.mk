MODEL_WORK := build/model
MODEL_SOURCE := verif/murphi

.PHONY: model model-check model-negative

model: model-check model-negative

model-check:
	sh $(MODEL_SOURCE)/run_model.sh $(MODEL_SOURCE)/ordering.m $(MODEL_WORK)
	sh $(MODEL_SOURCE)/run_model.sh $(MODEL_SOURCE)/pipeline.m $(MODEL_WORK)

# each line of mutations.tsv puts one known fault into a copy of a model, which must then fail
model-negative:
	@mkdir -p $(MODEL_WORK)/negative; \
	status=0; \
	while IFS='	' read -r name model expected script; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  copy=$(MODEL_WORK)/negative/$$name.m; \
	  sed -e "$$script" $(MODEL_SOURCE)/$$model.m > $$copy; \
	  if cmp -s $$copy $(MODEL_SOURCE)/$$model.m; then \
	    echo "FAIL $$name: the change did not apply"; status=1; continue; \
	  fi; \
	  sh $(MODEL_SOURCE)/run_model.sh $$copy $(MODEL_WORK)/negative "$$expected" || status=1; \
	done < $(MODEL_SOURCE)/mutations.tsv; \
	exit $$status
